Runs
====

The last change to ``rtl/`` is commit e33a52d, release 2.2's register for
the report's page shift. Before it the RTL was frozen from commit 963c5fd,
which release 1.4 made to fold release 1.3's ECO into the base and fix
review rows 28 and 32. The ``make signoff`` runs of releases 1.0 to 1.3 in this table
were made on commit d505134, release 1.3 through ``eco/rtl.patch`` applied to
a copy.

Each row is one run of the flow from a committed state. The records beside
this table say what each run decided. ``placed.png`` is the picture that
``make layout-picture`` drew of the placement run, reduced to 800 pixels wide
with ImageMagick (``convert -resize 800x -colors 64``).

Slack is at the slow corner with 5% OCV, the macros' 10% and 35 ps of setup
uncertainty. Before the clock tree, clocks are ideal and hold is not judged.
Figures that rest on the macros' typical-only Liberty are estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 10 8 9 12 8 17

   * - Run
     - Commit
     - Stage reached
     - clk_core WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - synthesis
     - 05fa3ec
     - netlist
     - +25.4 (synthesis estimate)
     - 0
     - not judged
     - not run
     - not run
     - 38,145 cells, 10,588 um2 with macros
   * - placement
     - 05fa3ec
     - detailed placement
     - +111.6
     - 0
     - not judged
     - 0.099 (placer density)
     - not run
     - 42,645 placed cells, 12,182 um2, 55.5%
   * - route (run 13)
     - 2f0df74 scripts, floorplan fix applied
     - routed, filled, GDS merged
     - +112.3 (sign-off, slow)
     - 0
     - +7.3 (sign-off, fast)
     - none over the real capacity
     - 0 (router and deck)
     - 51,042 cells, 59.1%
   * - make signoff
     - 1fd330d, clean clone
     - routed, filled, GDS merged, whole sign-off
     - +112.3 (sign-off, slow)
     - 0
     - +7.3 (sign-off, fast)
     - 152 edges over the adjusted capacity (M6), none over the real one
     - 0 (router and deck)
     - 51,080 cells, 59.1%
   * - make signoff
     - 1ea5896, clean clone
     - as above, SIGNOFF PASS with the record
     - +112.3 (sign-off, slow)
     - 0
     - +7.3 (sign-off, fast)
     - as above (identical final DEF)
     - 0 (router and deck)
     - 51,080 cells, 59.1%
   * - closure trials (``runs/closure.rst``)
     - working tree between 000497d and 99fd6d1
     - global route, some routed
     - not judged
     - not judged
     - not judged
     - 2 to 872 edges over the adjusted capacity, by trial
     - 0 (router) where routed
     - not judged
   * - make signoff
     - 860ba2f, clean clone
     - whole sign-off, SIGNOFF FAIL (electrical)
     - met (figure not kept)
     - 0
     - met (figure not kept)
     - 3 edges over the adjusted capacity (trial build of the same commit)
     - 0 (router and deck)
     - not kept
   * - make signoff, ``--record``
     - 99fd6d1, clean clone
     - whole sign-off, SIGNOFF PASS, record written
     - +144.5 (sign-off, slow)
     - 0
     - +6.3 (sign-off, fast)
     - 0
     - 0 (router and deck)
     - 45,330 cells, 57.1%
   * - make signoff, ``--release`` (release 1.0)
     - afc03a3, clean clone
     - whole sign-off with the release bars, SIGNOFF PASS, record compared
     - +144.5 (sign-off, slow)
     - 0
     - +6.3 (sign-off, fast)
     - 0
     - 0 (router and deck)
     - 45,330 cells, 57.1% (identical final DEF)

   * - release 1.1 trials (``runs/grid.rst``, ``runs/spares.rst``, ``runs/hold.rst``)
     - branches off bd3ef22, four threads
     - routed, sign-off groups by ``--only``
     - +84.1 to +119.0 (sign-off, slow)
     - 0
     - +5.8 to +9.1 (sign-off, fast)
     - 0 to 2 edges over the adjusted capacity (grid trials; not recorded on the others)
     - 0 (router); grid classes 0 in five draws on the grid build
     - 46,462 cells with spares (spare build)
   * - integration build
     - df61740, working tree, eight threads
     - routed, sign-off ``--only slack,clocks,electrical,drc,ir,grid,routing``
     - +88.6 (sign-off, slow)
     - 0
     - +7.2 (sign-off, fast), under the 8 ps margin
     - 4 edges over the adjusted capacity
     - 0 (router and deck)
     - 45,488 cells (616 spares), 57.3%
   * - make signoff, ``--record``
     - 6186ae4, clean clone
     - failed read-back (spare outputs on no net); its sign-off step spoiled by a stopped run
     - not kept
     - not kept
     - not kept
     - 4 edges over the adjusted capacity
     - not kept
     - same final DEF as bf0b9c2
   * - make signoff, ``--record`` (release 1.1)
     - bf0b9c2, clean clone
     - whole sign-off, SIGNOFF PASS, record written, 17 of 17 steps
     - +88.6 (sign-off, slow)
     - 0
     - +10.9 (sign-off, fast)
     - 4 edges over the adjusted capacity (M6, one track each), none over the real one
     - 0 (router and deck); grid classes 0 in five draws
     - 45,575 cells (616 spares), 57.3%

   * - make signoff, ``--release`` (release 1.1)
     - 1d099a3, clean clone
     - whole sign-off with the release bars, SIGNOFF PASS, record compared, 17 of 17 steps
     - +88.6 (sign-off, slow)
     - 0
     - +10.9 (sign-off, fast)
     - 4 edges over the adjusted capacity, none over the real one
     - 0 (router and deck)
     - 45,575 cells (616 spares), 57.3% (identical final DEF)
   * - release 1.2 metal-only ECO, partial-use case (``runs/spares.rst``)
     - layout of 4173d78, metal mode of 8bc579e, working tree, three threads
     - metal variant, sign-off under the ECO's configuration: 29 checks passed, the record failed (no row)
     - +185.0 (sign-off, slow)
     - 0
     - +11.1 (sign-off, fast)
     - 1 edge over the adjusted capacity, with free tracks
     - 0 (router and deck)
     - 45,434 cells serving the function and 616 spares, 57.2% without the spares, 57.6% with them

   * - setup trace (``runs/setup.rst``), two threads
     - 202c996 with and without spares, afc03a3, def209b
     - ECO stage, sign-off ``--only slack`` (def209b also ``ir,power,electrical,clocks``)
     - +88.6, +76.4, +144.5, +212.5 (sign-off, slow)
     - 0
     - +10.9, +10.8, +6.3, +10.4 (sign-off, fast)
     - 2, 4, 0, 3 edges over the adjusted capacity, none over the real one
     - 0 (router), deck not run
     - 45,849 cells (616 spares), 57.4% on def209b

   * - clk_axi window (run record Crossings between clk_core and clk_axi)
     - 000074b, three threads
     - routed, ECO stage, sign-off ``--only slack``
     - +145.8 (sign-off, slow)
     - 0
     - +9.9 (sign-off, fast); crossings +11.6 and more
     - not recorded
     - not run
     - not measured

   * - grid on M8 and M9 (``runs/grid.rst``), eight grids
     - 86101f2 to 99af304, four threads
     - routed, sign-off ``--only ir``, ``drc`` (five draws on 99af304), ``grid,routing,macros,lvs``
     - not judged (flow: +68.8 on 99af304)
     - 0
     - not judged (flow: +11.1)
     - 3 to 22 edges over the adjusted capacity; 6 / 6 on 99af304
     - 0 (router); judged classes and V7.M8.AUX.2 0 in five draws
     - not recorded
   * - views on sign-off's extraction (``runs/views.rst``)
     - layout of 5c5ce01, views of 4918384, three threads
     - views and read-back, sign-off ``--only slack``
     - +88.6 (sign-off, slow)
     - 0
     - +10.9 (sign-off, fast), read back alike in both modes
     - as release 1.1
     - not run
     - as release 1.1
   * - merged build, then the east shadow stack moved (``runs/grid.rst``)
     - a7c71df, eight and four threads
     - ECO stage, sign-off ``--only slack,ir,drc``; moved stack to global route and ``ir``
     - +220.5 (sign-off, slow)
     - 0
     - +10.8 (sign-off, fast)
     - 5 / 7; stack moved 1.08 um 8 / 6, 2.16 um 4 / 3
     - 0 (router and deck)
     - not recorded
   * - make signoff, ``--record`` (release 1.2, sign-off run 8)
     - 98d4dc1, clean clone
     - whole sign-off, SIGNOFF PASS, record written, 18 of 18 steps
     - +220.5 (sign-off, slow)
     - 0
     - +10.8 (sign-off, fast)
     - 5 / 7 edges over the adjusted capacity (M6, one track each), none over the real one
     - 0 (router and deck); 15,352 unjudged stock markers
     - 45,193 cells serving the function and 616 spares; 57.1% without the spares, 57.4% with them

   * - make signoff, ``--release`` (release 1.2, sign-off run 9)
     - 5be5db2, clean clone
     - whole sign-off with the release bars, SIGNOFF PASS, record compared (21 of 21), 18 of 18 steps
     - +220.5 (sign-off, slow)
     - 0
     - +10.8 (sign-off, fast)
     - 5 / 7 edges over the adjusted capacity, none over the real one
     - 0 (router and deck)
     - as run 8 (identical final DEF)

   * - drop with feed points on the M9 straps (``runs/feeds.rst``)
     - layout of b3baa24, configuration of 243ca21, three threads
     - sign-off ``--only power,ir``: 1.21% / 1.13% with ideal straps, 1.53% / 1.59% with 7 feeds a strap
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - as release 1.2

   * - macro clocks and the ``clk_core`` skew (``runs/macro_clocks.rst``)
     - layout of b3baa24, 42d3605, one to three threads
     - ``make macro-clocks`` and trials in the timer; skew 60.2 ps SS, 32.5 ps FF
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - as release 1.2

   * - release 1.3 trials: first mapping, then the patch after its review (``runs/eco.rst``)
     - 98c8d7d, a671504 on the layout of b3baa24, eight threads
     - metal-only ECO, equivalence, sign-off ``--only`` of frozen, slack, equiv, rtl, structure, crossings and gatesim
     - +208.3 (sign-off, slow, first mapping)
     - 0
     - +10.8 (sign-off, fast)
     - as release 1.2
     - not run
     - 30 spares, 64 nets rerouted
   * - make signoff, ``--record`` (release 1.3, sign-off run 10)
     - 1b36536, clean clone
     - metal-only ECO and its whole sign-off under the ECO configuration, SIGNOFF PASS, record written, 25 of 25 steps
     - +207.7 (sign-off, slow)
     - 0
     - +10.8 (sign-off, fast)
     - as release 1.2 (layout unchanged below the rerouted nets)
     - 0 (router and deck); 15,377 unjudged stock markers
     - 45,193 cells and 616 spares (30 in use), 0 added or moved; 57.4% with the spares

   * - make signoff, ``--release`` (release 1.3, sign-off run 11)
     - 6e16727, clean clone
     - whole sign-off of the metal variant with the release bars, SIGNOFF PASS, record compared (21 of 21), 25 of 25 steps
     - +207.7 (sign-off, slow)
     - 0
     - +10.8 (sign-off, fast)
     - as release 1.2
     - 0 (router and deck); 15,377 unjudged stock markers
     - as run 10 (identical final DEFs)

   * - release 1.4 layout: macro clocks and M6 pads (``runs/layout14.rst``)
     - ea55d0f and 8ab79db on the folded RTL of aacb744, eight threads
     - routed, ECO variant, ``make macro-clocks``, sign-off ``--only power,ir,slack,clocks`` and ``--only drc``
     - +155.3 (sign-off, slow)
     - 0
     - +11.1 (sign-off, fast)
     - 4 edges over the adjusted capacity after the first routes, 3 after the repairs (baseline 11 and 8)
     - 0 (router and deck); 14,942 unjudged stock markers
     - 46,145 cells, 222 more than the baseline

   * - make signoff, ``--record`` (release 1.4, sign-off run 12)
     - f2bac3b, clean clone
     - whole layout and sign-off, SIGNOFF PASS; ``checks-fails`` failed (X check's bad input), stopped in the read-back's bad cases
     - +156.7 (sign-off, slow)
     - 0
     - +11.0 (sign-off, fast)
     - 4 edges first route, 7 final
     - 0 (router and deck); 14,812 unjudged stock markers
     - 45,445 placed cells with 616 free spares; 57.5%

   * - make signoff, ``--record`` (release 1.4, sign-off run 13)
     - ebf49ad, clean clone
     - whole layout and sign-off, SIGNOFF PASS, record written; the read-back failed on the timing model's input setup
     - +147.4 (sign-off, slow)
     - 0
     - +10.7 (sign-off, fast)
     - 6 edges first route, 13 final
     - 0 (router and deck); 14,888 unjudged stock markers
     - 45,488 placed cells with 616 free spares; 57.4%

   * - make signoff-run, ``--release`` (release 1.4, sign-off run 14)
     - 18b454f, clean clone
     - layout and the command with the release bars, SIGNOFF PASS, record compared (21 of 21); own steps not run
     - +147.4 (sign-off, slow)
     - 0
     - +10.7 (sign-off, fast)
     - as run 13 (identical final DEF)
     - 0 (router and deck)
     - as run 13

   * - trials T1 to T9 of release 1.4.1 (runs/layout141.rst)
     - fcb8ad5 to ead9a00, trial folders
     - global route (T1, T2, T5), detailed placement (T6, stopped), routing (T7, T9), the ECO stage and GDS (T3), the ECO stage and views (T4, stopped while writing the views), views and read-back (T8), sign-off's ``--only drc,routing,ir,power,goals,slack,electrical,clocks`` (T8)
     - +182.7 (sign-off, slow, T8)
     - 0
     - +11.0 (sign-off, fast, T8)
     - T1 1/1, T2 19/16, T3 6/6, T4 4/3, T5 0/0, T6 none, T7 1/1, T8 0/0, T9 0/0 (first route / final)
     - 0 (router, T7 to T9; deck, T8)
     - 46,023 placed cells with 616 free spares (T9)

   * - make signoff, ``--record`` (release 1.4.1, sign-off run 15)
     - ead9a00, clean clone
     - whole layout and sign-off, SIGNOFF PASS, record written; 26 of 28 own steps passed; the shift window's and the read-back's bad cases failed to fail (both mended after it, a361351 and 79dc82d)
     - +163.8 (sign-off, slow)
     - 0
     - +10.2 (sign-off, fast)
     - 0 edges in every pass
     - 0 (router and deck); 15,817 unjudged stock markers
     - 46,023 placed cells with 616 free spares; 57.7%

   * - make signoff, ``--release`` (release 1.4.1, sign-off run 16)
     - 49f1024, clean clone
     - whole layout, every own step (28 of 28) and the command with the release bars, SIGNOFF PASS, record compared (21 of 21)
     - +163.8 (sign-off, slow)
     - 0
     - +10.2 (sign-off, fast)
     - as run 15 (identical final DEF)
     - 0 (router and deck)
     - as run 15

   * - trial T1 (release 2.0, ``make layout-eco``, sign-off ``--only timing`` at both grades)
     - 9305c85, clean clone
     - routed ECO variant, timing of both grades
     - +130.4 at 1 GHz, +215.8 at 900 MHz (sign-off, slow)
     - 0
     - +11.1 (sign-off, fast)
     - first route none; one edge one track over after the repair's incremental pass
     - 0 (router)
     - 46,085 placed cells, 57.7%
   * - make signoff, ``--record`` (release 2.0, sign-off run 17)
     - 0ee0543, clean clone
     - whole layout, both grades' commands (SIGNOFF PASS, 29 and 28 checks, records written); 2 own steps failed on their scripts and passed when run again on the build
     - +130.4 at 1 GHz, +215.8 at 900 MHz, shift +28.0 (sign-off, slow)
     - 0
     - +11.1 (sign-off, fast)
     - as T1 (identical inputs)
     - 0 (router and deck)
     - 46,085 placed cells, 57.7%, SLVT 1.8%

   * - make signoff-run and signoff-run-1ghz, ``--release`` (release 2.0, sign-off run 18)
     - 360dd4b, clean clone
     - whole layout and the command under both grades with the release bars, SIGNOFF PASS (30 and 29 checks), records compared (21 of 21 each)
     - as run 17
     - 0
     - as run 17
     - as run 17 (identical final DEF)
     - 0 (router and deck)
     - as run 17

   * - make signoff, ``--record`` (release 2.2, first build)
     - e33a52d, clean clone
     - layout, then the lanes, stopped by hand once ``check-cells-final`` refused 515 off-list cells that the floorplan's repair had placed
     - not read
     - not read
     - not read
     - first route none; after the ECO stage 4 edges 4 tracks over the adjusted capacity
     - 0 (router)
     - 46,039 cells serving the function with 616 spares, 515 of them off the list
   * - make signoff, ``--record`` (release 2.2, second build)
     - 05e55c0, clean clone
     - whole layout and the command under both grades, stopped by hand after both failed the shift mode's setup
     - shift -237.8 (sign-off, slow); functional setup not read
     - shift: 2 endpoints, -475 ps in all
     - not read
     - first route none; none after the repair
     - 0 (router)
     - 45,679 cells serving the function with 616 spares, every one on the list
   * - make signoff, ``--record`` (release 2.2, sign-off run 19)
     - 2480036, clean clone
     - whole layout, both grades' commands (SIGNOFF PASS, 29 and 28 checks, records written); all 34 own steps passed
     - +137.6 at 1 GHz, +193.6 at 900 MHz, shift +28.7 (sign-off, slow)
     - 0
     - +10.9 (sign-off, fast)
     - first route none; none after the repair; the ECO stage starts from routes 6 tracks over and adds none
     - 0 (router and deck)
     - 46,295 placed cells, 57.8%, SLVT 3.6%
   * - make signoff-run and signoff-run-1ghz, ``--release`` (release 2.2, sign-off run 20)
     - 5c64ec9, clean clone
     - whole layout and the command under both grades with the release bars, SIGNOFF PASS (30 and 29 checks), records compared (21 of 21 each)
     - as run 19
     - 0
     - as run 19
     - as run 19 (identical final DEF)
     - 0 (router and deck)
     - as run 19

``routed.png`` is the picture of release 2.2's layout from the ``make
signoff`` run on 2480036 (sign-off run 19), drawn by ``make
layout-picture-final`` and reduced alike (``convert -resize 800x -colors
64``). Earlier it was release 2.0's (run 17 on 0ee0543), release 1.4.1's
(run 15 on ead9a00) and release 1.4's (run 13 on ebf49ad).
``congestion_before.png`` and ``congestion_after.png`` are drawn by
``scripts/congestion_map.py`` from the route guides of 1ea5896 and 99fd6d1
(``runs/closure.rst`` gives the command's inputs).
``signoff.csv`` holds the figures that the sign-off command wrote with
``--record``: the ``tdisp_engine`` and ``tdisp_engine_1ghz`` rows on the
build of the run on 2480036 (sign-off run 19, release 2.2; before it run 17
on 0ee0543, release 2.0), and the ``tdisp_engine_1ghz_eco`` rows of the
metal-only demonstration change signed off whole on run 19's build (release
1.3's ``tdisp_engine_eco`` rows are gone). The record check compares
later runs with them.

``report_pages.rst`` records release 2.2's fault, its test and the builds
behind sign-off run 19, and ``rules23.rst`` the directed simulations behind
release 2.3's two figures. ``reset_rules.rst`` records the directed
simulations of the RTL behind release 2.1's document changes. They are not runs of the flow, so the table
has no row for them.
