Run 42: both levels from an empty build on the current RTL and flow
===================================================================

Run 42 builds both levels again from an empty build (``build`` a link to a
new folder outside the repository) at commit 1a51ebc's RTL and flow, which
hold every RTL mend (598ef18 the last) and the flow mends 7d989fe, 107abb6
and 92de6de. The tile's route runs alone on the machine, and the top starts
on the tile's final views, as run 41 decided.

Tile
----

``make tile-final`` from the empty build::

    synthesis   26,203 cells, 5,387 flops
    stage place     setup +35.1 ps, hold -31.1 ps, 50.09%
    stage cts       setup  -1.2 ps, hold -48.6 ps, 55.92%
    stage grt       setup  +1.4 ps, hold +10.0 ps, 56.03%

These are run 37's and run 39's figures.

Top synthesis
-------------

``make synth BLOCK=lsg_top``: 47,387 cells and 9,919 flops, run 40's
figures.
