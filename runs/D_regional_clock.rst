.. ============================================================================
.. D_regional_clock.rst
.. Run D: regional clock drivers and the shift-mode ECO
.. ============================================================================

=====================================================
Run D: regional clock drivers and the shift-mode ECO
=====================================================

1. Cause
========

Run C's routed clock tree read 4.526 ns of insertion from the pad pin and
1.337 ns of spread, against 3.33 ns and 0.521 ns at the tree stage. The
clock path to the latest sink (``core.detect.input_high[57]``), timed on
the sign-off extraction of run C, showed where the difference came from.

.. code-block:: text

   clkbuf_1_1_0_core.detect.detect_clk/X   0.507 pF   wire 0.301 ns  slew 0.587
   clkbuf_6_34__f_core.detect.detect_clk/X 0.615 pF   wire 0.503 ns  slew 0.960
   clkbuf_leaf_261_core.detect.detect_clk/X           arrival 4.453 ns

The first of these nets joins two buffers 208 um apart with 1,852 um of
wire, and the second drives five leaf buffers 430 to 650 um away with
3,217 um. The macro rows span the core on both sides of the spine, the
SRAMs block Metal1 to Metal4, and no vertical layer is left above them, so
every branch from one row gap to the next runs round through the spine.
The tree builder does not see this, and neither does the placement
estimate that balances the tree. Detection has its registers in three row
gaps (the north band, the channel between the grid banks and the spine),
so its tree crossed macro rows more than any other.

The same extraction gave the shift-mode misses: the scan inputs reach their
first flop 2.62 ns before the clock at the slow corner, since the
functional constraints do not time them and the ECO had repaired the
functional mode only, and the reset bypass from ``rst_n`` missed its
7.30 ns bound by 2.84 ns through an ``sg13g2_nand2_1`` with 0.39 pF and a
3.6 ns slew, which the design repair skipped while ``test_mode`` was under
case analysis.

Run A's DRC markers for the well and buried-layer rules (NW.b1, NBL.c,
NBL.d, NW.c, NW.d, NW.f) lay along the SRAM edges, as did its Metal1 and
LVS faults, where cell rows ran up to the macros.

2. Fix
======

- The clock tree stage splits the sinks of the main tree, the clock gate
  feed and each gated clock by row gap, with one ``sg13g2_buf_16`` for each
  gap on the spine at the gap's height (28 regional drivers on run D). The
  tree builder then works on each regional net, so no branch below a
  regional driver leaves its gap.
- Rows stop 4 um clear of every macro on all sides (``cut_rows``).
- The ECO runs in two sessions. The first repairs the functional mode, now
  with ``test_mode`` freed for the design repair. The second reads the
  shift-mode SDC, puts ``sg13g2_dlygate4sd3_1`` cells in front of the
  first scan pin of each chain until its hold is met, repairs hold and
  setup, and then legalizes and reroutes everything that both sessions
  changed.

3. Trial on run B's placement
=============================

The regional tree was first built on run B's setup-repair database (the
floorplan of commit 8767bbb) and globally routed, against run B's own
tree, with the same global route settings. Arrivals are the latest rising
arrivals at every register clock pin at the slow corner, with global
route parasitics, and include ``smp_clk`` and ``spi_sck`` sinks at the
low end.

.. table:: Clock arrivals at global route, run B placement

   ======================  ===========  ==================
   Figure                  Run B tree   Regional drivers
   ======================  ===========  ==================
   Median sink arrival     3.965 ns     3.333 ns
   99th percentile         4.990 ns     3.469 ns
   Latest sink             5.361 ns     3.537 ns
   Overflow                0            0
   ======================  ===========  ==================

The shift-mode session was tried on run C's repaired database with run
C's sign-off extraction, up to the repair (no reroute).

.. code-block:: text

   worst slack max -2.841   worst slack min -2.621          (shift mode, before)
   Scan input scan_in[0] core.receiver.pair_word[18]$_DFFE_PN0P_/SCD: hold slack 0.047 ns after 6 delay cells
   Scan input scan_in[3] core.detect.host_read_data[26]$_DFFE_PP_/SCD: hold slack 0.234 ns after 6 delay cells
   [INFO RSZ-0032] Inserted 47 hold buffers.
   worst slack min 0.021    worst slack max 0.042           (after)

In the first version of the session, setup repair ran ahead of hold
repair, and the hold repair's final step took back the setup repair's
resizing as well, so that no cell had changed afterwards. Hold is
therefore repaired first.

4. Run D
========

Run D is the whole flow from synthesis with the scripts of commit
fc610cc.

.. table:: Run D by stage, slow corner

   ==================  ==========  ==========  ==========
   Stage               WNS (ns)    TNS (ns)    Hold (ns)
   ==================  ==========  ==========  ==========
   Placement           -0.47       -8.89       -
   Resize              -0.02       -0.1        -
   Clock tree          -0.63       -0.66       +0.03
   Global route        -6.81       -609        -0.34
   After GR repair     -0.89       -33.0       -0.28
   ==================  ==========  ==========  ==========

The clock tree stage estimated the latest arrivals of ``clk`` between
2.778 and 3.535 ns at the slow corner (a spread of 0.757 ns) after 30
balancing buffers and 718 trimming cells ahead of 308 of 1,024 leaf
buffers. Global routing ended without overflow. The repair at global route
inserted 306 buffers for slew and capacitance, 389 for setup and 14 for
hold.

Detailed routing ended with no violation and no antenna violation after
two rounds of antenna repair. Timed on the sign-off's extraction, the
routed database gave the figures below. The clock met its spread target
for the first time, while setup fell to -5.77 ns on data nets that detour
round the grid-bank rows.

.. code-block:: text

   CLOCK func slow insertion 3.555 ns spread 0.436 ns
   CLOCK func typical insertion 2.368 ns spread 0.289 ns
   CLOCK func fast insertion 1.709 ns spread 0.245 ns
   fail setup/func/slow_1p08V_125C: -5.7745 ns, core.detect.candidate_key[147]$_DFF_P_/Q
        to core.detect.semi_value[62]$_DFF_P_/D; 289 of 14224 endpoints miss

The worst path starts on a flop in the channel between the grid banks and
ends in the north band. Its nets run round grid banks 2 and 3, as the
routed lengths show.

.. code-block:: text

   _184841_/Y   2 pins 181 um apart   routed 1,678 um   0.431 pF, slew 6.4 ns
   _184569_/Y   2 pins 235 um apart   routed 1,933 um   0.399 pF, slew 1.95 ns
   candidate_key[147]/Q  6 pins in a 370 x 200 um box   routed 2,300 um   0.485 pF

Global routing estimated this path at -0.89 ns after its repair: the
repair buffers each net as if it ran straight, and the global route
parasitics use the platform's RC per micron. Both ECO sessions read the
sign-off's own extraction instead.

5. Whole sign-off before the ECO
================================

The routed database was finished (fill cells, final views) and streamed to
a GDS with its seal ring and fill, and the whole sign-off ran on it
(`build/signoff_D_noeco`).

.. table:: Sign-off of run D before the ECO, against run A

   ==============  ==============================  ===========================
   Check           Run A                           Run D
   ==============  ==============================  ===========================
   lvs             six faults at SRAM edges        pass
   ir              VDD 1.84%                       pass, VDD 0.88%, VSS 0.72%
   clocks          slew up to 807 ps               pass
   antenna         pass                            pass
   slack           setup -6.61 ns                  setup -5.77 ns
   electrical      385 slew, 205 capacitance       312 slew, 153 capacitance
   routing         top_layer (tool)                top_layer (tool)
   drc             macro-edge Metal1, Cont, well   metal density only (M2.j,
                   and buried-layer rules, metal   M2Fil.h 16, M3Fil.h 6,
                   density                         M4Fil.h 2)
   ==============  ==============================  ===========================

Antenna, clocks, ir and lvs were reported as failed in this run only
because their pending rows, written for run A or C, had nothing left under
them. The verdict was SIGNOFF FAIL, with record failed for want of a
recorded run. The DRC deck took 7,673 s. Its density windows of 800 um
that fail lie over the SRAM bands, where the macros block the metal fill. The own checks on the same database gave 3 EM items over (107% on one
VSS Metal1 rail at the west core edge, against 40 items and 157% on run
A), 9 trunk stubs at 0.20 um on 5 nets, and a clean floorplan and chain
check once ``check_floorplan.tcl`` could read routed wires.

6. ECO of run D
===============

The first ECO round used the functional session of commit fc610cc and the
shift session of the commits after it. It stopped three times on the
routed database, and each stop changed the scripts.

.. code-block:: text

   [ERROR DRT-0206] checkConnectivity error.      _097275_, _095824_ and 9 more, 1 pin not visited
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clock_trunk_net_3
   fail fast_1p32V_m40C: 9 of 74538 loaded nets have no or partial parasitics:
        clock_gate_feed, clock_trunk_net_2, clock_region_head_8_net, ...

The first came from pin swaps. The change record held each cell's place
and master only, so a cell whose inputs the repair had swapped counted as
unchanged and kept wires that ran to the wrong pins. The record now holds
the net on every pin as well, which raised the rerouted nets from 647 to
2,418. The second came from the antenna repair, which must put a diode on
the trunk once the router has moved it. The third came from the detailed
router, which moved the wires of nets under the trunk's non-default rule
round the new routes and left nine of them open. The shift session now
strips and reroutes every such net.

The third attempt routed with no violation and no antenna violation, and
its final database was judged on its layout and timing checks
(``signoff run --only placement, routing, antenna, parasitics, corners,
slack, clocks, electrical, sdc, constrained, exceptions``, in
``build/signoff_D_eco1``). Placement, antenna, parasitics, corners,
clocks, exceptions and sdc pass, and routing misses only the tool's
top_layer item.

.. table:: Run D before and after each ECO round, sign-off extraction

   ================================  ==============  ==============  ==============
   Figure                            Before the ECO  After round 1   After round 2
   ================================  ==============  ==============  ==============
   Setup, func, slow                 -5.77 ns (289)  -1.80 ns (78)   -3.75 ns (245)
   Setup TNS, func, slow             -273 ns         -29.5 ns        -148 ns
   Recovery, func, slow              met             -0.69 ns (27)   met
   Hold, func, fast                  -0.035 ns (15)  -0.23 ns (220)  -0.031 ns (3)
   Hold, scan, fast                  -1.55 ns        -0.31 ns (221)  -0.031 ns (3)
   Reset bound, scan, slow           -2.13 ns        -4.51 ns        -0.80 ns (111)
   Slew over the limit, slow         312 pins        102 pins        114 pins
   Capacitance over the limit, slow  153 pins        101 pins        69 pins
   Rerouted nets                     -               2,431           2,928
   ================================  ==============  ==============  ==============

Round 2 was judged the same way (``build/signoff_D_eco2``): placement,
antenna, parasitics, corners, clocks, exceptions and sdc pass, and both
rounds routed with no violation and no antenna violation. Each round
repairs what the extraction before it shows, but its fresh global route
of the whole design moves thousands of nets. Round 1 gained 4 ns of setup
and lost hold, and round 2 mended hold and the reset bound while setup
fell back to -3.75 ns (``core.clocks.clear`` to
``core.engine.feed_bin[0]``). The rounds do not converge this way. Now that
the change record catches pin swaps, the next step is to route only the
changed nets again (the incremental global route that the first attempt
used), and to place the detection logic so that fewer nets cross a macro
row. The GDS of the ECO rounds was not streamed, and DRC, LVS, IR and the
own EM check were not run on them.
