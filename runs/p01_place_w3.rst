p01: first placed run, WINNERS = 3
==================================

Flow through detailed placement (``make report``), RTL of commit 214ec42 and
the flow scripts as committed in 90b4a9b, with
``WINNERS`` = 3, eight threads.

The first synthesis gave 27,679 cells (25,499 logic cells, 2,099 tie cells,
2,801 registers, 38 clock gates). The outline came out at 2089.44 x 1670.76 um
of core for 46.03% utilization.

Placement added about 6,500 cells over synthesis, mostly buffers::

   setup_wns_ns -0.079
   setup_tns_ns -1.078
   placed_cells 34184
   buffers 6603
   utilization_pct 47.87

The library's fanout limit of 8 makes repair buffer every wide broadcast
(pairwise keys, window and offset registers, the one-hot selects and the
reset), so repair buffers are about three times the 2,000 of the size
estimate. The placed count was therefore 2,200 over the target of about
32,000, and the next run took ``WINNERS`` = 2.

The worst paths (28 endpoints) go from the SRAM read data to the read-data
registers, with ideal clocks. The macro's clock-to-output alone is 7.0 ns with
the late derate, and the early SRAM clock that the clock-tree stage builds is
meant to cover it. The next group (9 endpoints, -0.048 ns) runs from the
captured ``link_sync`` through the resynchronization into a fill table, about
20 logic levels.

Not run: clock tree, routing, IR drop.
