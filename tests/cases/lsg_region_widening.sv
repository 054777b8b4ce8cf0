`timescale 1ns/1ps

// Region table widening: a check of the implementation, run around the sign-off bench.
//
// Each tile's cover and younger box widen a queued START against their own registers, not against
// the registers of the tile that decision_tile selects (lsg_region_table, PER-TILE ACCOUNTING).
// decision_tile is one-hot and a tile's registers load on a START only when the decision is for
// that tile, so both give the same value. Every such load is compared here with the value that the
// selection gives: for the cover, the range that the COVER update carries (widened_base and
// widened_limit); for the younger box, the selection written out below.
module lsg_region_widening;
  import lsg_pkg::*;

  lsg_tb bench ();

  int unsigned cover_checks = 0;
  int unsigned younger_checks = 0;
  int unsigned misses = 0;
  logic [GRANULE_W-1:0] younger_base [TILES];
  logic [GRANULE_W-1:0] younger_limit [TILES];
  logic [TILES-1:0] younger_empty;

  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    assign younger_base[t] = bench.dut.u_region_table.gen_tile[t].younger_base_q;
    assign younger_limit[t] = bench.dut.u_region_table.gen_tile[t].younger_limit_q;
    assign younger_empty[t] = bench.dut.u_region_table.younger_empty[t];

    always @(posedge bench.clk) begin
      logic [GRANULE_W-1:0] start_base;
      logic [GRANULE_W-1:0] start_limit;
      logic [GRANULE_W-1:0] box_base;
      logic [GRANULE_W-1:0] box_limit;
      logic box_empty;
      logic [GRANULE_W-1:0] expected_base;
      logic [GRANULE_W-1:0] expected_limit;
      start_base = bench.dut.u_region_table.start_base;
      start_limit = bench.dut.u_region_table.start_limit;
      if (bench.dut.u_region_table.gen_tile[t].queue_here && !bench.dut.u_region_table.gen_tile[t].narrow) begin
        cover_checks++;
        if (bench.dut.u_region_table.gen_tile[t].own_widened_base !== bench.dut.u_region_table.widened_base
            || bench.dut.u_region_table.gen_tile[t].own_widened_limit !== bench.dut.u_region_table.widened_limit) begin
          misses++;
          $display("WIDENING MISS at %0t: tile %0d's cover loads %h..%h on a START, the COVER update carries %h..%h", $realtime, t,
                   bench.dut.u_region_table.gen_tile[t].own_widened_base, bench.dut.u_region_table.gen_tile[t].own_widened_limit,
                   bench.dut.u_region_table.widened_base, bench.dut.u_region_table.widened_limit);
        end
      end
      if (bench.dut.u_region_table.gen_tile[t].queue_younger) begin
        box_base = '0;
        box_limit = '0;
        box_empty = 1'b0;
        for (int u = 0; u < TILES; u++) begin
          if (bench.dut.u_region_table.decision_tile[u]) begin
            box_base |= younger_base[u];
            box_limit |= younger_limit[u];
            box_empty |= younger_empty[u];
          end
        end
        expected_base = (box_empty || start_base < box_base) ? start_base : box_base;
        expected_limit = (box_empty || start_limit > box_limit) ? start_limit : box_limit;
        younger_checks++;
        if (bench.dut.u_region_table.gen_tile[t].own_younger_base !== expected_base
            || bench.dut.u_region_table.gen_tile[t].own_younger_limit !== expected_limit) begin
          misses++;
          $display("WIDENING MISS at %0t: tile %0d's younger box loads %h..%h on a START, the decision tile's selection gives %h..%h", $realtime, t,
                   bench.dut.u_region_table.gen_tile[t].own_younger_base, bench.dut.u_region_table.gen_tile[t].own_younger_limit,
                   expected_base, expected_limit);
        end
      end
    end
  end

  final begin
    $display("WIDENING %0d cover and %0d younger box loads on a START checked, %0d misses", cover_checks, younger_checks, misses);
  end

endmodule
