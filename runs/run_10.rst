Run 10: the top placed on the placed tile's views
=================================================

The top was placed on views from the placed tile, to check the floorplan and
constraints before the tile was routed.
``make check`` failed on two VSS rail pieces on the south die edge in the end
regions::

    [WARNING PSM-0038] Unconnected shape on net VSS at (1.080um, -0.009um) - (18.144um, 0.009um), layer: M1.

The end regions' rows on the north and south die edges are now removed with
their taps.
In shift and bist mode ``make check`` counted endpoints behind clock gates
that OpenSTA cannot clock: in shift the gates' SE is held at 1, and in bist the
NoC transmit registers' gate has both ENA and SE held at 0.
The check now accepts an endpoint only when every register that starts a
path to it sits behind such a held gate, and all four modes pass.

The worst paths ran from the NoC transmit registers to the east edge
(-25.7 ps) and from ``noc_tx_credit`` into the tracker's credit count
(-24.9 ps).
Both now pass a register at the edge (one cycle more for a flit, and a
returned credit is spent from the second cycle).
