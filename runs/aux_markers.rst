V5.M6.AUX.2 markers and the nets over the macro stacks (release 1.4.1)
======================================================================

Release 1.4.1 routes signals on M2 to M7, and over the nine macros M6 is
the only horizontal layer. The router's only V5 via is the kit's VIA56,
whose cut is 24 by 32 nm under an M6 shape exactly as high as a wire. The
grid's V5 cuts sit at the ends of M6 pads, 54 nm high in the core
(``stack_v5``) and 32 nm high over the macros (``stack_v5_thin``). The
sign-off DRC deck does not judge V5.M6.AUX.2, but records its markers.
Release 1.4.1's README gives 8,541 of them (358 on the grid, 8,183 on the
router's cuts) against 6,240 in release 1.4, while the router drew 28,122
VIA56 in the whole block against 29,131. This record finds where the
markers lie and why, and counts the nets that M6 carries over each macro
stack.

Both scripts read the final DEF of release 1.4.1's release run and its
sign-off DRC folder. The record run of the same layout wrote the same
``violations.txt``.

What the rule asks
------------------

The deck's text for the rule is "V5 must exactly be the same width as M6
along the direction perpendicular to the M6 length" (ASAP7 DRC deck,
section V5). The kit's VIA56 under a wire does exactly that. The coded
check does not test the width. It compares the edges of each V5 with the
M6 edges flush with them, with a filter on which sides may be flush, and
passes a V5 only for some patterns of such edges. We ran the rule's line
alone on a small layout of the cases that occur in this block:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - V5 (24 x 32 nm) under M6
     - Marker
   * - 32 nm wire, cut in the middle or 11 nm from the wire's end
     - yes
   * - 32 nm wire or pad ending flush with the cut, one cut
     - no
   * - 32 nm pad with a cut flush at each end (114 nm to 1 um long)
     - yes, both
   * - 54 nm pad, cut in the middle
     - yes
   * - 54 nm pad, cut flush at an end, one or two cuts
     - no

A V5 exactly as high as the wire it sits in, which is what the text asks
for, always carries a marker. So every router VIA56 and every V5 of a thin
pad is a marker wherever it lies, and the cuts at the ends of the 54 nm
core pads never are. The DEF and the DRC folder agree:
in the drawn windows 6,673 of 6,673 VIA56, 248 of 248 thin-pad cuts and 0
of 9,315 core-pad cuts carry a marker, and every one of the 6,921 markers
is one of these cuts.

How the windows are drawn
-------------------------

The deck's own tiling lines (tile size, tile border, threads) are empty in
``deck.drc``, so the deck runs flat on whatever GDS it is given. Each
``windowN.log.cmd`` runs it once on ``windowN.gds`` with one thread, and
each log holds only ``DECK FINISHED``. Sign-off's DRC item notes that the
deck ran on 47 of the die's 234 windows and that ``--seed`` draws others.
The cut shapes of each window GDS place it on an 18 x 13 grid of tiles of
9.984 by 9.969 um, and each GDS holds every shape that reaches within
about 0.6 um of its tile. ``violations.txt`` keeps the markers that touch
a window's own tile, once each.

That explains the README's figure. The 47 window reports hold 8,541
V5.M6.AUX.2 items, of which 6,937 touch their own tile (6,921 distinct, 16
on tile edges shared by two drawn windows) and 1,604 lie in the border
ring only. The total of 15,817 stock markers is the length of
``violations.txt``, in which V5.M6.AUX.2 has 6,921 lines. The 358 and
8,183 are counted in the reports as well. In ``violations.txt`` the split
is 248 on the grid's thin pads and 6,673 on router cuts.

The default draw also moved with the layout. The records list one default
draw from release 1.1 up to the grid work of release 1.4 (run record M6
pads on the tracks, section The build of this grid). Against it six
windows differ: 2/4, 3/3, 3/6, 5/8, 6/4 and 10/2 are gone, and 0/5, 1/7,
5/11, 7/3, 10/3 and 16/1 came in (column/row from the southwest). Run 13's
windows were not recorded and its folder is not kept.

Where the router's markers lie
------------------------------

Because every VIA56 is a marker, the markers of a window are its VIA56,
and the question is only where the router puts them. They are spread very
unevenly: from 0 to 520 a tile, 120 on average. The drawn windows hold
6,689 router cuts, 1.18 times what 47 average tiles would. The densest
drawn tiles lie in the core, not over the macros:

.. list-table:: Drawn windows with the most router markers (``make aux-markers``)
   :header-rows: 1
   :widths: 10 22 10 10 10 10 28

   * - Tile
     - x, y (um)
     - Macro area
     - Markers
     - Clock nets
     - Hops
     - Main module of the nets
   * - 6/6
     - 59.9-69.9, 59.8-69.8
     - 0%
     - 476
     - 7
     - 41%
     - u_responder, 51%
   * - 11/1
     - 109.8-119.8, 10.0-19.9
     - 0%
     - 451
     - 6
     - 16%
     - u_reg_file, 76%
   * - 7/3
     - 69.9-79.9, 29.9-39.9
     - 0%
     - 409
     - 1
     - 18%
     - u_shadow_1, 26%
   * - 8/2
     - 79.9-89.9, 19.9-29.9
     - 0%
     - 338
     - 1
     - 17%
     - u_reg_file, 42%
   * - 1/7
     - 10.0-20.0, 69.8-79.8
     - 0%
     - 275
     - 152
     - 40%
     - u_responder, 92%
   * - 9/3
     - 89.9-99.8, 29.9-39.9
     - 0%
     - 236
     - 5
     - 17%
     - u_reg_file, 34%
   * - 12/4
     - 119.8-129.8, 39.9-49.9
     - 27%
     - 227
     - 4
     - 19%
     - u_checker, 42%
   * - 1/3
     - 10.0-20.0, 29.9-39.9
     - 0%
     - 218
     - 108
     - 33%
     - u_responder, 97%

A hop is a VIA56 whose net's M6 wire through it is at most 0.5 um long,
so that the net only steps between M5 tracks on M6 and pays two cuts for
it. The module of a net is that of its cells' paths. Synthesis flattened
the logic, so for a net of unnamed gates the script looks up to three nets
further and takes the module met most.

The windows over the macro stacks hold fewer. The macros cover 16% of the
die, but only 2,246 of the 28,122 VIA56 (8.0%) and 438 of the 6,673 router
markers (6.6%) lie over them, less than half the density of the core. By
net class, 954 router markers are on clock nets, all in the core, 569 of
them in the responder's tiles of columns 0 to 2. By module they are on
nets of u_responder (1,999), u_checker (1,803), u_reg_file (771) and the
shadow wrappers (1,074 together). No single net has more than 18.

Hops do not explain the excess either. They are 20.6% of the die's VIA56
and 18.3% of those in the drawn tiles, so the router does not prefer a via
shape or a hop there. What is left is the draw itself. On release 1.4.1's
layout the windows of the older default draw hold 6,440 VIA56 and 364
thin-pad V5 cuts, which would read 6,804 markers against the 6,921 of the
actual draw.

.. list-table:: V5.M6.AUX.2 before and after
   :header-rows: 1
   :widths: 40 30 30

   * -
     - Release 1.4 (run 13)
     - Release 1.4.1 (runs 15, 16)
   * - Router VIA56 in the block
     - 29,131
     - 28,122
   * - Markers in ``violations.txt``
     - 6,240 as recorded
     - 6,921
   * - of them on the grid's thin pads
     - none (no thin pads)
     - 248
   * - of them on router cuts
     - 6,240
     - 6,673
   * - Items in the window reports
     - not recorded
     - 8,541

Of the README's rise from 6,240 to 8,541, 1,620 come from counting the
reports' border rings and double counts, 248 from the thin pads over the
macros, and 433 from router cuts. Of those 433, about 233 come from the
six windows that the draw exchanged, measured on this layout. The rest
(about 200) is VIA56 that the router put into the older draw's tiles on
this layout, though it drew 1,009 fewer in the whole block, if run 13 used
the older draw. Without run 13's DEF and windows we could not split that
further.

Nets over the macro stacks on M6
--------------------------------

Macros whose outlines stand within 4 um of each other form one stack. The
shadow and live macros pair up into four stacks of two (3.12 um apart in
y), and the nonce macro stands alone. The compare channel (13.3 um) and the
live channel (7.2 um) keep the banks' stacks apart. A net counts for a
stack if its M6 wire overlaps the stack's outline. It has a pin on the
stack if one of its pins is on a macro of that stack, and passes
otherwise.

.. list-table:: Nets with M6 over each stack (``make stack-nets``)
   :header-rows: 1
   :widths: 26 10 10 10 12 12 10 10

   * - Stack
     - Over it
     - Pin on it
     - Passing
     - Across the width
     - Across, passing
     - Guided across
     - Guided, no macro pin
   * - u_shadow_0 + u_shadow_2
     - 366
     - 21
     - 345
     - 306
     - 302
     - 302
     - 299
   * - u_shadow_1 + u_shadow_3 (east shadow)
     - 910
     - 295
     - 615
     - 785
     - 555
     - 776
     - 363
   * - u_nonce
     - 337
     - 38
     - 299
     - 126
     - 126
     - 128
     - 128
   * - u_live_0 + u_live_2
     - 748
     - 189
     - 559
     - 637
     - 536
     - 637
     - 422
   * - u_live_1 + u_live_3
     - 698
     - 204
     - 494
     - 592
     - 465
     - 593
     - 417

"Across the width" means the net's M6 covers the stack from its west edge
to its east edge. The last two columns count global-route guides, as
release 1.4's record did, and a net with a pin on any macro is left out of
the last. Release 1.4 counted 679 nets across the east shadow stack, 386 of
them only passing, against 776 and 363 here. The older record does not say
whether a net's guide boxes were joined; taken one box at a time, 646 nets
cross the east stack here.

The passing nets come from a few placements. The main groups, with the
distance from the driver to its farthest load:

.. list-table:: Main groups of passing nets (driver side > load side)
   :header-rows: 1
   :widths: 22 10 22 22 12 12

   * - Stack
     - Nets
     - Driver
     - Loads
     - Sides
     - Median (um)
   * - east shadow
     - 97
     - port west_data
     - u_checker
     - W > E
     - 86.4
   * - east shadow
     - 71
     - u_responder
     - u_responder
     - E > W
     - 64.9
   * - east shadow
     - 61, 47
     - u_shadow_2, u_shadow_0
     - u_responder
     - W > E
     - 75.0, 87.6
   * - east shadow
     - 60, 57
     - u_checker
     - u_shadow_0, u_shadow_2
     - E > W
     - 33.4, 43.7
   * - east shadow
     - 29
     - port west_strb
     - u_checker
     - W > E
     - 82.2
   * - west shadow
     - 97, 29
     - port west_data, west_strb
     - u_checker
     - W > E
     - 78.5, 79.4
   * - west shadow
     - 79
     - u_responder
     - u_responder
     - E > W
     - 66.6
   * - nonce
     - 97
     - port west_data
     - u_checker
     - W > E
     - 92.0
   * - live west
     - 152
     - u_checker
     - u_checker
     - E > W
     - 42.9
   * - live west
     - 57, 55
     - u_live_3, u_live_1
     - u_checker
     - E > W
     - 52.1, 35.1
   * - live east
     - 147
     - u_checker
     - u_checker
     - E > W
     - 42.7

Three placements put most of these nets over the stacks:

- The west data and strobe inputs (126 nets) run from their port cells,
  which stand at the west pins since release 1.4.1, to checker registers
  about 80 to 90 um east. They cross both shadow stacks, and 112 of them
  the nonce macro too.
- The responder sits on both sides of the shadow bank, in the tiles of
  columns 0 to 2 and east of the east stack. 185 of its own nets pass over
  the west stack and 196 over the east one.
- The checker sits on both sides of the live bank, and about 150 of its
  nets cross each live stack from east to west.

The rest is what the floorplan asks for: the west shadow stack's read data
(108 nets) and its write data (117 nets) cross the east stack, because the
stacks face each other across the channel, and the east live stack's read
data crosses the west one.

Rerunning
---------

``make aux-markers`` and ``make stack-nets`` read ``BUILD``'s final DEF,
its sign-off DRC folder and its global-route guides, and write into
``CHECKS_DIR``, which can be given apart from the build::

   make aux-markers stack-nets BUILD=/path/to/build CHECKS_DIR=/path/to/out

On release 1.4.1's build ``make aux-markers`` took 20 s and ``make
stack-nets`` 2.4 s. The older draw's count above came from the script's
``--other-draw`` option with that draw's 47 tiles. ``make
aux-markers-fails`` reads a two-window case, then must see it refused with
a marker line cut short, a window's GDS removed and a whole window removed,
and the stack count stop on a DEF without macros. It passed.

Not checked
-----------

- Run 13's windows and per-window counts, because its build folder is not
  kept. A rebuild of release 1.4 on four threads need not give run 13's
  layout, because the flow fixes its thread count for that.
- The trial of the rule's line on small cases is not part of the project's
  scripts.
- The window grid (18 x 13) and the 0.6 um border are the script's
  defaults, found from the window files rather than from sign-off's own
  settings. The script stops if a window does not fit one tile.

Release 2.0
-----------

``make aux-markers`` on sign-off run 17's build (release 2.0, the layout
repaired to 1 GHz) read 7,552 V5.M6.AUX.2 markers in the command's
violations list, 7,248 on the router's VIA56 and 304 on the grid's cuts
under the thin pads over the macros; the 47 window reports hold 9,367
items with their borders. Release 1.4.1 read 6,921 (6,673 router, 248
grid) and 8,541 on the same two counts. Every router VIA56 and every thin
pad cut in the drawn tiles is a marker again (1.000 per cut), so the
router's share follows its VIA56 count: 32,088 router V5 cuts die-wide
(2,806 over the macros), 7,259 of them in the drawn tiles, 1.13 times the
die's average. The layout repaired to 1 GHz has more wire (574,857 um
against 532,877 um in run 15), and so more VIA56. Whether the 47 drawn
windows are the same as run 15's was not compared. The thin pads' markers
of run 17 lie in windows 42 (over ``u_shadow_1``, 40), 43 and 44 (over
the live bank's east stack, 64 and 56) and a few others. The busiest windows are core tiles of the register file and
the responder (tiles 11/2, 6/6, 5/6 and 10/3, 365 to 439 markers each).

``make stack-nets`` on the routed base variant of the same build:

.. list-table:: Nets with M6 over each stack, release 2.0 (run 17)
   :header-rows: 1

   * - Stack
     - Over it
     - Pin on it
     - Passing
     - Across the width
     - Across, passing
     - Guided across
     - Guided, no macro pin
   * - u_shadow_0 + u_shadow_2
     - 515
     - 35
     - 480
     - 439
     - 417
     - 438
     - 414
   * - u_shadow_1 + u_shadow_3 (east shadow)
     - 1,018
     - 284
     - 734
     - 767
     - 596
     - 755
     - 489
   * - u_nonce
     - 329
     - 6
     - 323
     - 166
     - 166
     - 168
     - 158
   * - u_live_0 + u_live_2
     - 651
     - 185
     - 466
     - 505
     - 440
     - 514
     - 350
   * - u_live_1 + u_live_3
     - 593
     - 210
     - 383
     - 497
     - 360
     - 501
     - 343

More nets pass over the shadow bank than in release 1.4.1 (489 guided nets
without a macro pin across the east stack, against 363), led again by the
``west_data`` inputs on their way to the checker (106 over the west stack)
and the responder's nets on both sides of the bank. Their end cells were
not moved in this release.
