Array clock trunks, scan of the top and global route
====================================================

The array was taken through the clock tree and global routing
(``make route-array`` up to ``5_1_grt``) with the new hooks: the top's 345
flops swapped to scan flops at floorplan and stitched after global placement
at the head of the nine chains, and both clocks given a trunk by script in the
south strip.

.. image:: a02_array_global_route.png

The top part of each chain ahead of ``u_tile_0`` has 35 flops (chains 0 to 3),
34 (chains 4 to 7) and 69 (chain 8 on ``ring_clk``). Each ``clk`` chain takes
every eighth flop from west to east, out on one half of the strip and back on
the other. The first stitch by contiguous x bands sent chain 7 about 800 um
from ``scan_in`` and missed setup by 404 ps against its 550 ps port budget.

Each trunk starts at the clock pin at the south centre, with a repeater and a
half buffer on each side 225 um out, a quarter buffer over the middle tile of
each three, and one leaf buffer for each tile's clock pin. The top's flops hang
on leaves beside the tile leaves, and the tree builder builds only those leaf
nets. After the tree a balancing step adds stages ahead of the early leaves
until every group meets the latest at the slow corner, counting a tile's
registers as its pin plus its view's clock latency.

The views that the run used came from the tile's clock-tree stage (run t04).
With the views of the placed, ideally clocked tile, the tile's ``clk`` pin
shows 873 fF, the trunk reached the tile pins at about 640 ps, and post-tree
hold repair stopped on RSZ-0060 with about 880 endpoints 85 to 110 ps short at
the fast corner. Array runs must therefore use views of a tile with its tree.

Insertion after the tree, in ps, to the tile pins, plus the view's latency to
the tile's registers, and to the top's flops:

============== =============== ============= ============== ==============
clock, corner  tile pins       view latency  tile registers top flops
============== =============== ============= ============== ==============
clk slow       278 to 323      205           483 to 528     486 to 513
clk fast       183 to 221      137           320 to 358     309 to 339
ring_clk slow  381 to 433      111           492 to 544     480 to 482
ring_clk fast  242 to 285      83            324 to 368     318 to 320
============== =============== ============= ============== ==============

Insertion to the registers stays under 595 ps and the spread under 100 ps, but
the top's share exceeds its 250 ps budget for ``ring_clk``. These figures rest
on views with estimated clock latency; the flat check on routed levels is the
measure.

=================================== ======================= ====================
stage                               setup WNS / TNS (slow)  hold WNS (fast)
=================================== ======================= ====================
after the tree and repair           +1.7 / 0                +10.0
global route, after the flow repair -45.8 / -45.8           +10.2
=================================== ======================= ====================

The placed miss of run a01 closed after the tree. At global route one endpoint
fails: ``u_seq_11.step[2]`` to ``ctl_source[90]``, about 830 um through eight
repeaters and 890 ps of data path, and the flow's repair stalls there. The
sequencer-to-source hop crosses most of the array in one cycle; a register
stage in the middle of the row, or the control-bus source moved towards the
middle, would remove it. Global routing had no overflow (M2 9.8%, M4 9.5%,
142 mm of wire). Detailed routing was converging (731 violations after the
first iteration) when the session ended; no DRC count or GDS is recorded.
