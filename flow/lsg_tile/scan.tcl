set chain_lengths [stitch_scan_chains $scan_chain_count $out/scan_chains.txt]
puts "scan chains: $chain_lengths"
