Clock tree and routing: the runs that set the hooks
===================================================

These runs took the placed block through the clock tree, global and detailed
routing, fill and the GDS merge. They were made on the scripts as they were
being written (later committed in c017e2c, 2f0df74 and the floorplan fix
after it), each from an empty build, on eight threads. The whole flow takes
about 6.5 minutes, 2.5 of them in detailed routing with its hold repair.

.. list-table::
   :header-rows: 1
   :widths: 6 30 22 42

   * - Run
     - Change
     - Result
     - Cause and decision
   * - 1
     - clock tree and global route, no region
     - 1,497 overflowing tracks, 1,500 of 1,826 first-pass tracks on M6
     - The pin placer packed the write data into the bottom 29 um of each
       edge, so the S0, ring and east registers ran along the south band.
       Live read data also crossed the shadow stacks to a snapshot placed
       west of them.
   * - 2
     - S3 compare registers fenced into the shadow channel
     - 4,904 tracks, wire 689k to 773k um
     - The compare inputs then came into the channel from the south.
       Dropped.
   * - 3
     - pins at least 3 tracks apart
     - 1,754 tracks
     - The south band cleared. The M6 hot spot over the east shadow stack
       remained.
   * - 4
     - region for the snapshot and its merge logic, east of the shadow bank
     - 1,165 tracks, 674k um
     - Kept.
   * - 5
     - first detailed route
     - 117 markers, M4 spacing and shorts on the east live column's pins
     - That column's pins lay off phase with the M5 tracks. Columns are now
       placed with the pin edge just inside a track: 0 markers.
   * - 6
     - M6 global-route reserve 0.15, then 0.1
     - 317, then 152 tracks over the adjusted capacity, none over the real
       one
     - About 512 wires (shadow read data and the snapshot copy) must cross
       the east shadow stack on M6 whichever side the compare is on.
       Detailed routing stays clean.
   * - 7
     - first full GDS
     - setup +98.8 ps, hold -1.0 ps at fast
     - The hold figure came from a check without driving cells. Timing in
       the flow now uses each mode's own constraints, one corner a session.
   * - 8
     - hold repair in shift mode after routing
     - shift hold -60.7 ps before, met after
     - 23 ends that the functional constraints exclude (synchroniser first
       stages, scan_in to the first flop). The repair with padding for
       crosstalk added 2,106 buffers; repairing only missed ends added 29.

The clock tree hangs each macro's clock pin on the register tree through its
own buffer, and a chain of ten buffers at the clk_axi root brings the AXI
channel registers to +5.8 ps (slow) and +3.8 ps (fast) of the mean clk_core
arrival at the register file. From the last of these runs:

::

   clock     corner registers  min (ps)      mean       max      skew
   clk_core  slow      12778     260.7     280.3     314.4      53.7
   clk_core  fast      12778     142.0     154.7     174.6      32.5
   clk_axi   slow        109     285.7     288.0     289.6       3.9
   clk_msg   slow       1363     209.8     214.6     217.4       7.6

   ports     clock     corner registers  early (ps)   late (ps)  result
   west      clk_core  slow        371       -16.4        23.1      ok
   east      clk_core  slow        372       -19.7        14.5      ok

Hold repair added 7,168 buffers in all (5,312 after the tree, 1,827 at
global route, 29 after routing), which brings the block to 51,042 cells
without fill and taps, near the planned 50,000.
