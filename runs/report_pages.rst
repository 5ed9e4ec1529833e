Release 2.2: the report's NUMBER_OF_PAGES from BAR_SHIFT at the decode
======================================================================

Release 2.1's responder gave the response builder BAR_SHIFT - 12 straight
from the register file, and the builder made report bytes 24 and 25 from
it as it reached them, one byte a core cycle. FIRST_PAGE, by contrast, was
already held in the responder's page steps. A BAR_SHIFT write is refused
while any interface is locked, but a flagged host write can leave none
locked while a report is being answered, and then a BAR_SHIFT write that
the register file performs before byte 24 changed NUMBER_OF_PAGES, and one
performed between bytes 24 and 25 mixed two values. The report then
described an MMIO range that no register state ever held.

Fix
---

Commit e33a52d adds a 4-bit register, ``report_shift``, loaded with the
page shift at ``STEP_REPORT_STORE`` together with BAR_BASE, and gives it to
the builder in place of the live value. Every other input of the builder
was read for the same fault and is already held by the time the request is
decoded: the kind and error code, the echo fields, the interface state,
the offset, portion and remainder, ``no_fw_update``, ``first_page`` and
the two shadow rows in the request buffer. The nonce comes from the pool,
which the register file cannot write, and a LOCK is decided only on a full
pool, which takes no word until the nonce is taken.

Testbench runs
--------------

The locked testbench's ``+test=races`` now has the part ``report``: a LOCK
of function 9, a report with OFFSET 0 and LENGTH 100, a flagged write to
the interface at the first core edge after the report's last beat, and a
BAR_SHIFT write of 12 or 20 offered 0 to 79 core cycles later. The bench
was copied in unchanged (commit 9c986c9).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Run
     - RTL
     - Result
   * - design and bench at 1 GHz (``signoff run`` of the 1 GHz configuration, ``--only design,bench``)
     - release 2.1 (clone of 9c986c9)
     - bench 14 of 17: the three races runs fail, "request 84 for function 0109 ... answer byte 56 is 01, expected 10"
   * - the same (``make bench-1ghz``)
     - e33a52d
     - design 14 of 14, bench 17 of 17
   * - lock, design, bench, coverage and mutants at 900 MHz (``make bench``)
     - e33a52d
     - lock 3 of 3, design 14 of 14, coverage 3 of 3, bench 17 of 17, mutants 2 of 2 (454 s on eight threads)
   * - X propagation from an unknown start through each reset (``make xprop``)
     - e33a52d
     - passed

The new register has no reset. It is loaded before every report is built
and read only by report bytes 24 and 25, and the X check passed with it.

Layout
------

The RTL change moves the synthesized netlist (38,136 cells against
release 2.0's 37,947), so the layout was built again from the same
floorplan, pins, grid and spares. It took three builds, each ``make
signoff SIGNOFF_ARGS=--record`` on a clean clone.

The first build, on e33a52d, put 515 cells off the approved list into the
final netlist (INVxp33, INVxp67, NAND2xp67 and NOR2xp67, fractional-drive
cells that the list removes), and ``check-cells-final`` refused them. The
synthesized netlist held none. They came from the floorplan stage, whose
timing repair sizes the netlist whenever an endpoint lies under its 100 ps
margin. The flow's floorplan script sets no dont-use list, unlike the later
stages, and with this netlist the clock gate enable of the write buffer
read 97.7 ps, so the repair resized 3,501 instances and left 940 such cells
in the floorplan's database. Commit 05e55c0 sets the list in a
pre-floorplan hook. The same netlist's floorplan then holds none of them,
and the repair resized 2,645 instances. The build was stopped once the
refusal was seen.

The second build, on 05e55c0, failed sign-off's shift mode at both grades.

::

   fail setup/shift/SS: -0.23778 ns (at least 0), scan_en to u_reset_ctrl/u_msg_sync/u_sync/stage2$_DFF_P_/SE; 2 of 44230 endpoints miss, by 0.475 ns in all

The flow's constraints leave ``scan_en``'s setup out, so no stage before
sign-off times it. The path runs through 16 buffers and inverters that the
repairs had strung for load and slew, 1,473 ps from the pin to the flop,
against clk_msg 3,500 ps early. Release 2.0's layout read +28.0 ps there.
Commit 2480036 has the ECO stage read the shift mode's worst setup and,
under ``ECO_SHIFT_SETUP_MARGIN`` (20 ps), repair it by size, threshold
flavour and buffers before the hold repairs, leaving the clock tree alone.
On the second build's routed database it resized five cells (one up, four
to another flavour) and read -238.9 ps before and +27.5 ps after. The build
was stopped after both commands had failed the shift mode.

The third build is sign-off run 19.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0 (run 17)
     - First two builds of release 2.2
     - Release 2.2 (run 19)
   * - Off-list cells in the final netlist
     - 0
     - 515, then 0
     - 0
   * - Sign-off shift setup at SS
     - +28.0 ps
     - not read, then -237.8 ps
     - +28.7 ps
   * - Sign-off func setup at SS, 900 MHz / 1 GHz
     - +215.8 / +130.4 ps
     - not read
     - +193.6 / +137.6 ps
   * - Sign-off hold at FF
     - +11.1 ps
     - not read
     - +10.9 ps
   * - ECO hold buffers
     - 66
     - 88 (second build)
     - 88
   * - Global routing after the repair's incremental pass
     - one edge one track over
     - 2 edges 2 tracks over, then none
     - none

Global routing's first route ended with no gcell edge over capacity in
every build. In run 19 the ECO stage's incremental route warned that the
routes it starts from, rebuilt from the detailed wires, are 6 tracks over
their gcell edges, and it added none that it could not mend; detailed
routing ended with no violation. Every build ran eight layout threads and
seed 7.
