.. ============================================================================
.. physical.rst
.. Teesta-ACQ floorplan, pad ring, power grid and clocks
.. ============================================================================

=============================
Teesta-ACQ physical design
=============================

1. Floorplan
============

The chip is one flat design on a square die of 2,755 um. A ring of 68 pads
surrounds a square core of 2,015 um. The twelve SRAM macros stand in six
rows of two. The west macro of each row stands on the core's west edge and
the east macro on its east edge, so a logic column runs the full height of
the core between them. Each channel is faced by two rows whose pins point
into it. Detection is fenced into its channel. Every connection between
channels runs through the column, so no signal net has to pass round a
macro row.

1.1 Die and core
----------------

The die size follows from the core and the ring around it. Each side adds
the seal ring offset, the bond pad, the pad cell and a channel for the core
supply ring, as listed below.

.. table:: Die build-up, per side

   ==========================  =========
   Item                        Size (um)
   ==========================  =========
   Seal ring offset            70
   Bond pad                    70
   Pad cell                    180
   Core ring channel           50
   Total per side              370
   ==========================  =========

The core is fixed at 2,015 um, which holds the routed design of run D (cells
and macros) at 53%. The die is 2,015 + 2 x 370 = 2,755 um. The core snaps
to the placement grid (0.48 um sites, 3.78 um rows), which leaves 2,014.6 um
across and 2,011.0 um up.

1.2 Connections between units
-----------------------------

The floorplan is derived from the number of signal nets that join each pair
of units and each unit to each macro. The count below was taken from the
scan-inserted netlist of run D. Registers carry their unit in their
instance name, and each unnamed gate was given the unit of most of its
neighbours.

.. table:: Signal nets between units and macros (run D, scan-inserted netlist)

   ==========================================  ====================
   Connection                                  Nets
   ==========================================  ====================
   detection and engine                        610
   detection and each grid bank                345 (four banks)
   detection and sequencer                     340
   engine and each work bank                   337 (four banks)
   capture and each capture buffer             256 (two buffers)
   engine and ``spectrum_reference``           161
   engine and ``spectrum_composite``           153
   register file and sequencer                 150
   engine and sequencer                        100
   capture and engine                          89
   capture and sample receiver                 79
   register file and SPI                       70
   detection and register file                 68
   ``grid_bank0`` and ``grid_bank1``           65 (shared address)
   ``grid_bank2`` and ``grid_bank3``           65 (shared address)
   capture and sequencer                       43
   detection and the spectrum memories         58
   ==========================================  ====================

Every other pair has fewer than 25 nets. The cell area of each unit before
the clock tree and repair is 0.555 mm2 for the engine, 0.287 mm2 for
detection, 0.065 mm2 for the sequencer and 0.050 mm2 for the rest together.

Three conclusions follow. The engine and detection each serve four macros
of one kind, so each gets one channel faced by those four. The largest
connection between units, detection to engine, and detection to the
sequencer need a short way between the two channels, which the column
gives. The spectrum memories serve the engine alone, and the capture
buffers serve capture, which talks to the engine over 89 nets, so both
share channel C, next to the engine's channel.

1.3 Macro rows
--------------

The macros are placed by instance name from the core outline. Every
position is rounded to the site and row grid, which also puts it on the
5 nm manufacturing grid, and every macro is fixed. The macros' pins lie on
one long edge, so a row whose pins face north is mirrored about the x axis.
No macro is rotated, so the Metal4 supply pins stay vertical.

The rows from south to north are listed below with the space above each.

.. table:: Macro rows

   ====  ==========================================  =========  ======  =====  ===========================
   Row   Macros (west, east)                         Size (um)  Orient  Pins   Space above
   ====  ==========================================  =========  ======  =====  ===========================
   1     ``capture_buffer0``, ``capture_buffer1``    596.5 x    MX      north  channel C, 293
                                                     118.8
   2     ``spectrum_reference``,                     416.6 x    R0      south  back-to-back gap, 14
         ``spectrum_composite``                      118.8
   3     ``work_bank2``, ``work_bank3``              702.8 x    MX      north  channel E, 453
                                                     137.0
   4     ``work_bank0``, ``work_bank1``              702.8 x    R0      south  back-to-back gap, 10
                                                     137.0
   5     ``grid_bank0``, ``grid_bank1``              784.5 x    MX      north  channel D, 380
                                                     118.8
   6     ``grid_bank2``, ``grid_bank3``              784.5 x    R0      south  north band, 112
                                                     118.8
   ====  ==========================================  =========  ======  =====  ===========================

The column between the two macros of a row is 445 um wide at the grid banks,
609 um at the work banks, 821 um at the capture buffers and 1,181 um at the
spectrum memories. The back-to-back gaps hold no rows.

1.4 Fence
---------

Detection is held in one exclusive fence across channel D, between the
keep-outs of the four grid banks (295 um of rows over the full core width).
Registers join the fence by name and unnamed gates by the vote of their
neighbours (17,974 cells on run E). Buffers added later by placement,
repair or the clock tree join it when they stand inside it, and any cell
left over a macro joins the fence of most of its neighbours, before each
detailed placement. The legalizer would otherwise move them out of it.

An unfenced cell over a macro with no fenced neighbour can be out of the
legalizer's reach of any free row. In the stages up to routing it is moved
across to the column's centre line at its height. In an ECO round on the
routed database it is moved only to the nearer side of the macro or
keep-out that it stands on, inside the core, because the column can lie
far from its pins: the second ECO round of runs E3 and E5 moved slew buffer
``wire23593`` to the column, 358 um from its driver and 827 um from its
SRAM load.

The engine is not fenced. A region for its lanes, crossbar and twiddle
tables in channel E was tried for the 145 MHz grade (run H1a) and not
taken, because detection's grid add lost more than the engine gained.
Its cells serve the work banks in channel E and
the spectrum memories in channel C, which only the column joins, and the
placer handles a fence only as one box. The legalizer also takes every
site inside a fence as valid, so a fence must hold whole rows only, with no
macro or row cut inside it. Since detection is fenced off channel D, the
engine, the sequencer and the smaller units share channels C and E, the
column and the north band, and follow their connections there.

.. table:: Fence capacity at global placement (run E)

   =========  ==========  ====================  ===========
   Region     Area (mm2)  Cells with padding    Utilization
   =========  ==========  ====================  ===========
   Detection  0.594       0.376 mm2             63.4%
   Rest       4.051       1.188 mm2 in all      39.5%
   =========  ==========  ====================  ===========

1.5 Keep-outs
-------------

A band of 40 um on the pin face of every macro, over the macro's full
width, is kept out of the fence. The bands were placement blockages up to
run D. The placer counts every blockage against the free area of every
fence, wherever the blockage stands, which raised detection's target
density to 0.89 on the first placement of run E. The bands are therefore
kept by the fence's edges, and cells of the unfenced units, the SRAM hold
cells among them, may stand in them. Rows stop 4 um clear of every macro on
all four sides, since the wells and buried layer inside the SRAMs need 1.8
to 3.2 um to the cells' own wells (NW.b1, NBL.d, NBL.c), and a row that
ends on a macro's edge runs its Metal1 rails into the macro's inner Metal1.

1.6 Routing layers
------------------

Signals route on Metal2 to Metal5, and Metal1 holds only the cell pins and
the row rails. TopMetal1 and TopMetal2 carry only the supply grid.

2. Pad ring
===========

Each edge holds 17 pads of 80 um, spread evenly between the corner cells,
with I/O fillers in every gap. The 1,910 um between corners leave about
32 um between neighbouring pads, so no two pads abut. Every pad has a
70 x 70 um bond pad outside it.

The pad order is given below. West and east are listed from south to north,
south and north from west to east.

.. table:: Pad order

   ========  =========================================================================
   Edge      Pads
   ========  =========================================================================
   West      ``smp_clk``, ``smp_valid``, ``smp_data[0]``, ``smp_data[1]``, VDD, VSS,
             ``smp_data[2]`` to ``smp_data[6]``, VDD, VSS, ``smp_data[7]`` to
             ``smp_data[10]``
   South     ``smp_data[11]`` to ``smp_data[14]``, VDD, VSS, ``smp_data[15]`` to
             ``smp_data[19]``, IOVDD, IOVSS, ``smp_data[20]`` to ``smp_data[23]``
   North     ``scan_in[0]`` to ``scan_in[3]``, IOVDD, IOVSS, ``test_mode``,
             ``scan_en``, ``scan_out[0]``, ``scan_out[1]``, IOVDD, IOVSS,
             ``scan_out[2]``, ``scan_out[3]``, VSS, VDD, ``clk``
   East      IOVDD, IOVSS, ``rst_n``, VDD, VSS, ``irq``, ``done``, IOVDD, IOVSS,
             ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sck``, IOVDD, IOVSS,
             VDD, VSS
   ========  =========================================================================

``smp_clk`` is the first pad of the west edge, next to the southwest corner
where the sample receiver is placed, and the sample bus runs from it around
that corner. ``clk`` is the last pad of the north edge, at the northeast
corner, with a core supply pair as its neighbour. The output pads
(``sg13g2_IOPadOut16mA``) share their edge with at least one I/O supply
pair. Signal pads are found from their ports and supply pads from their
masters, so the order does not depend on instance names.

The supply pads per edge are counted below.

.. table:: Supply pads per edge

   ======  =======  ==========  ============
   Edge    Signals  VDD / VSS   IOVDD / IOVSS
   ======  =======  ==========  ============
   West    13       2 / 2       0 / 0
   South   13       1 / 1       1 / 1
   North   11       1 / 1       2 / 2
   East    7        2 / 2       3 / 3
   ======  =======  ==========  ============

3. Power grid
=============

3.1 Structure
-------------

A core ring on TopMetal1 and TopMetal2 joins the six core supply pairs
through their pad pins. Straps cross the whole core on TopMetal1 (vertical)
and TopMetal2 (horizontal), and Metal1 rails run along the rows. Via stacks
join the rails to TopMetal1, and TopMetal1 to TopMetal2. The rails stop at
the core edge and take their current only through the strap via stacks.
Up to run D they ran on into the ring, where each rail end took a via
stack of 24 cuts against 5 under a strap, so the rails near the side edges
carried their cells' current sideways (2,674 Metal1 segments over the
current limit at peak power on run D).

The grid stage draws the straps 2.2 um wide, and the finish stage widens
them to 6.0 um on the routed database. Their via stacks to the lower layers
keep the size that the grid stage gave them, so no signal wire changes. At
the peak-power window the narrow straps dropped 1.61% on VDD (run E2,
limit 1.6%), and the wide ones 1.15% on VDD and 0.89% on VSS (run E3).
Only the straps inside the outer edge of the core ring are widened. The
stripes from the supply pads to the ring keep the width of the pad pin,
3.33 um: run E3 widened them too, and each came 0.985 um from the first
TopMetal2 strap of its net over the ring, four markers of TM2.b (2.0 um
space or notch).

The VDD and VSS ring segments run side by side along each core edge,
10 um wide, 5.0 um apart. The kit's recommended rule TM2.bR asks for 5.0 um
beside a TopMetal2 line wider than 5.0 um over a parallel run of more than
50 um; the ring's TopMetal2 segments along the north and south edges are
such lines over the whole core width. The sign-off's DRC does not report
that rule, so ``scripts/topmetal2_check.py`` measures it on the GDS in
``make signoff`` (the kit's own deck, run with its recommended rules on,
gives no marker for two wide lines facing each other under KLayout
0.30.8). TopMetal1, which has no such rule, takes the same spacing.

Over each macro, Metal5 stripes cross the macro's vertical Metal4 pins
``VDD!``, ``VDDARRAY!`` and ``VSS!`` and join TopMetal1 above. The stripes
belong to a grid of the macro instance and end at its edges, so the
channels keep Metal5 for signals. ``VDD!`` and ``VDDARRAY!`` both join VDD.

The sizes of the grid are given below.

.. table:: Grid dimensions

   =============  ==========  =========  ==========  ===========================
   Layer          Direction   Width      Pitch       Extent
   =============  ==========  =========  ==========  ===========================
   TopMetal1      ring        10.0 um    5.0 um gap  5.0 um outside the core
   TopMetal2      ring        10.0 um    5.0 um gap  5.0 um outside the core
   TopMetal1      vertical    6.0 um     75.6 um     whole core
   TopMetal2      horizontal  6.0 um     75.6 um     whole core
   Metal1         horizontal  0.44 um    3.78 um     every row
   Metal5         horizontal  2.0 um     10.0 um     over each macro only
   =============  ==========  =========  ==========  ===========================

3.2 Current budget
------------------

The sign-off's power run over the peak window (both lanes, the product
and the grid update while capture fills the other buffer) gives 183.4 mW
on run E2, 153 mA from the 1.2 V supply, and 191 mA at 1.25 times peak. The
six VDD pads then carry about 32 mA each. A 10 um TopMetal1 ring segment
allows 0.4 x 6.0 mA/um x 10 um = 24 mA at the derated limit, so a pad's
current spreads over both ring layers and both directions. Each net has 27
TopMetal1 straps of 6.0 um, which allow 14.4 mA each and 389 mA together.
``em_check.py`` measures every segment and via at 1.25 times peak.

4. Clocks
=========

The core clock enters at the northeast corner. It is planned as one trunk
along the north band and down the column to the first buffer tier at the
centre of channel E, routed at double width and spacing. The tree drives
flip-flops and SRAM clock pins together and is balanced at the slow corner
to an insertion delay of at most 3.5 ns and a skew of at most 0.6 ns.
``smp_clk`` and ``spi_sck`` drive small local trees from their clock muxes.

5. Scan and placement
=====================

5.1 Scan chains
---------------

Every flip-flop is replaced by its scan equivalent before the power grid is
built. After global placement, the flops are stitched into four chains of
equal length, within one flop. The flops are ordered by clock domain (sample
port, core, SPI) and then by location, in bands of 50 um from south to
north, alternating direction in each band. A lockup latch
(``sg13g2_dllrq_1``, reset tied high) is inserted wherever a chain passes
from one clock tree to another. A chain whose last flop would be a
synchronizer's first stage swaps its last two flops.

5.2 Placement
-------------

Global placement is timing-driven and routability-driven at a target
density of 0.72. Placement by wire length alone spread the registers of
single pipeline stages across the channels, which left the placed design
1.01 ns short after repair and 7.25 ns short at global route. Timing-driven
placement meets the clock after the setup repair stage (runs R6, G6 and T6
in ``runs/``). Scan chains are stitched after placement, so shift paths play
no part in the weighting.

5.3 Spare cells
---------------

Spare cells in the base layers let a late logic fix be made by changing
metal and vias only. They stand in clusters of the cells below, which cover
the gates that most small fixes need (a missing enable, an inverted status
bit, one more register, a buffer on a slow net) and match the cells that
synthesis already chose for the design.

.. table:: Contents of one spare cluster

   ======================  =====  ==============================================
   Cell                    Count  Reason
   ======================  =====  ==============================================
   ``sg13g2_inv_1``        2      inversion, and a pair for a small buffer
   ``sg13g2_nand2_1``      1      the design's most common gate
   ``sg13g2_nor2_1``       1      gating and enables
   ``sg13g2_a21oi_1``      1      an extra term in a sum of products
   ``sg13g2_o21ai_1``      1      an extra condition in a product of sums
   ``sg13g2_mux2_1``       1      a select or a hold path
   ``sg13g2_buf_4``        1      a slow net near the cluster, middle drive
   ``sg13g2_sdfrbpq_1``    1      one more register, the design's flip-flop
   ``sg13g2_tielo``        3      ties the cluster's 20 inputs, at most 8 each
   ======================  =====  ==============================================

A cluster is 12 cells and 42.72 um of one row. Every input of a spare is
tied to one of its cluster's ``sg13g2_tielo`` cells, and every output is
left open. A fix that needs a constant takes it from a tie cell, of which
the design has over 8,000. The flip-flop is held in reset with its clock,
data, scan data and scan enable low, so its output is a steady 0 in every
mode and it is no clock sink. Spares are named
``spare_<cluster>_<cell>_<n>`` (for example ``spare_017_nand2_0``) and
their tie nets ``spare_<cluster>_tie_<n>``. Supplies are connected before
the gates and tie cells are given ``dont_touch``, since the supply
connection skips a ``dont_touch`` cell. No repair then resizes or removes
them. The flip-flops are left free, because the clock tree builder stops on
a ``dont_touch`` register.

Clusters stand wherever rows hold logic: the column, the three full-width
channels and the north band, never over a macro and never in the 40 um
keep-out band on a macro's pin face. They are placed on a staggered grid
of 260 um along the rows and 225 um across them, each point moved to the
nearest free stretch of row. Points are then added where a sampled row
site (every 20 um along every row) is still more than 150 um, in a straight
line, from a cluster. The control units get more clusters: where a placed
cell of the sequencer, the register file, the SPI target or capture (tie
cells aside) is more than 100 um from a cluster, one is added near it.
Clusters whose row lies in detection's fence join the fence. In run F1
this gave 108 clusters, 76 of them on the grid, 15 for reach and 17 near
the control units, 19 of them in the fence. On run F2's final database
every sampled site lies within 149.1 um and every control-unit cell within
97.2 um of a cluster.
That is 1,296 cells and 17,440 um2, about 1.7% of the placed cells and
0.43% of the core. The count is above the usual 1% because the channels
and column bands are narrow, and a cluster reaches less of a band than of
an open area.

Spares are added after global placement and scan stitching, so the global
placement of the design's own cells stays as it is, and they are on no
scan chain. They are legalized with the rest of the design by the first
detailed placement, and later legalizations may move them by a few sites.

A wire routed from a cluster to a fix is longer than the straight line,
up to about 210 um at the edge of the reach. A gate fix on a path with
margin is not hurt by that, but the cluster's buffer helps a slow net only
where it stands within about 50 um of the net's driver; further away its
own wire costs more than it saves. A used spare flip-flop stays off the
scan chains, so the register it adds is not tested by scan, and it is
clocked from the nearest clock tree leaf that drives fewer than 8 loads,
or from the cluster's buffer made into a new leaf. No delay cell or diode
is among the spares, so a hold or antenna fix cannot be made in metal
alone.

6. Checks
=========

The placed database and the flow settings are held to the targets above by
the floorplan check, which runs in CI after global placement. It checks the
placed utilization against 53%, the signal routing layers in the settings
and the database, the edge of every signal pad, the orientation, band,
core edge, grid and fixed status of every macro, the width of the column
in each band, that no fence reaches into a pin-face keep-out, that every
cell of the detection fence lies inside it, and that the four chains hold
every flip-flop, differ by at most one flop, and end on their scan output
pads. It also holds the spare cells to section 5.3: full clusters of the
stated mix and names, every spare input on a tie cell of its own cluster
with at most 8 loads, every output open, none over a macro, the fence's
clusters inside it, every sampled row site within 150 um and every control
unit cell within 100 um of a cluster (10 um allowed for legalization), and
no spare flip-flop on a chain.

7. Clock tree
=============

7.1 Trunk
---------

The core clock pad sits at the northeast corner, about 2.05 mm of wire
from the centre of channel E. The trunk is built by the flow before the
tree builder runs. It leaves the pad straight into the north band, runs
west along the middle of that band to the column's centre line, and down
it to the middle of channel E. Buffers (``sg13g2_buf_16``) stand at equal
steps of at most 600 um along that path, the first just inside the core
below the pad and the last at the centre of channel E (five on run E).
Legalization then moves each buffer to the nearest free site. Every trunk net is routed
under the non-default rule ``clock_trunk``, at twice the layer's minimum
width and spacing on Metal1 to Metal5. The router enters a buffer's Metal1
pin through a Metal2 stub of the layer's default width (0.20 um), since
its pin access does not take the rule. A stub that lies wholly over the pin
that it enters is therefore allowed. Run E2's routed database had seven
narrow stubs that reach beyond their pins, each 1 to 3 um long between a
buffer input pin of 1.18 x 0.33 um (or the clock pad's output) and the
wide wire. The finish stage (``flow/scripts/trunk_stubs.tcl``) draws each
such stub again along its centre line as a path of the trunk's rule, in
the net's own routed wire, so that the stub is 0.40 um wide in the
extraction, the GDS and LVS. The router's rule check (``check_drc``)
then runs over each widened stub and 2 um round it, and the stage stops
on any violation within 0.6 um of a widened stub, the widest spacing of
the layers. A 6 um square patch in place of the path, tried once on run
E2's final database, broke 18 rules there and stopped the stage. The same
check found one Metal2 spacing marker between two shapes of
``clock_trunk_net_4``, 2 um from the nearest stub and present before any
stub was widened; it is listed, not counted, and the whole DRC judges it.

Before it draws any path, the stage collects every other net's wires,
vias (their outline on both metal layers) and special wires within 2 um of
each stub, and places each widened path where it keeps the trunk's double
spacing (0.42 um on Metal2 to Metal5) from all of them: centred if it can,
else moved by 0.10 um to one side so that one edge stays where the old
stub's was, and else with one or both ends pulled back by 0.10 um. Where no
place keeps the double spacing, the stage takes the one farthest from other
nets and lists the stub as a miss with its distance. It stops if no place
keeps the layer's single spacing. ``scripts/trunk_check.tcl`` counts a
narrow segment as met only when a shape of the double width of its own net
and layer contains it, and measures every trunk wire and via on Metal2 to
Metal5 against every routed and special shape of other nets for twice the
layer's spacing. The path is found from the pad of
the port ``clk``, the core outline and the work banks, so it follows the
floorplan.

The last trunk buffer drives the main tree. A second buffer of the same size
beside it feeds the six clock gates, so that the trees behind the gates start
at the trunk's end rather than at the leaves of the main tree.

7.2 Regional drivers
--------------------

Below Metal5 no routing layer crosses a macro row in the vertical
direction. On run C, whose rows spanned the core on both sides of a
120 um spine, a tree branch from one row gap to the next was routed
through the spine, 1,852 um of wire between two buffers 208 um apart, and
the latest leaves of detection hung on 3.2 mm of wire behind one buffer.
The routed insertion delay came out 1.2 ns above the tree stage's
estimate.

Before the tree is built, the sinks of the main tree, of the clock gate
feed and of each gated clock are therefore split by the row gap in which
they lie (a macro's clock pin counts for the gap that its pin face opens
onto). Each gap gets its own ``sg13g2_buf_16`` on the column's centre line
at the gap's height, so the tree below it stays inside the gap and only
the driver's input wire runs along the column. Cells in the column at the
height of a macro row count for the nearest gap. A clock gate feeds its regional drivers
through a buffer beside it. The nets from the trunk and the gates to the
regional drivers carry the trunk's non-default rule. On run B's placement
this took the latest clock arrival at global route from 5.36 ns to
3.54 ns at the slow corner.

7.3 Trees
---------

The tree builder works on the nets below the regional drivers: the main tree, the
clock gate feed, the net behind each clock gate, and the outputs of the two
test clock muxes, which carry ``smp_clk`` and ``spi_sck`` in functional
mode. The main tree drives the flip-flops and the SRAM clock pins, which the
builder separates into a register tree and a macro tree. The settings below
keep every clock buffer within the library's fanout limit of 8.

.. table:: Tree builder settings

   ==============================  ===========================================
   Setting                         Value
   ==============================  ===========================================
   Buffers                         ``sg13g2_buf_4``, ``_8``, ``_16``
   Root buffer                     ``sg13g2_buf_16``
   Sinks per leaf buffer           8 at most
   Leaf cluster diameter           60 um
   Distance between buffers        200 um
   SRAM clock pins per cluster     4 at most
   ==============================  ===========================================

7.4 Balancing
-------------

The builder balances each net on its own, so the register tree, the macro
tree and the six gated trees arrive at different times. After the builder,
the flow walks each of these subtrees from its root buffer to its sinks and
takes the latest arrival at every sink at the slow corner. The widest
subtree sets a window that ends at the latest arrival of all. Each subtree
that starts ahead of the window gets a chain of ``sg13g2_buf_2`` cells in
front of its root, one for every 0.16 ns of difference, rounded to the
nearest cell. Three passes are run, each on fresh arrivals.

Subtree balancing cannot narrow a subtree from inside, and the register
tree of 2,173 sinks spreads by about 0.6 ns on its own. After the passes,
every leaf buffer whose sinks all arrive more than 0.45 ns ahead of the
latest sink gets ``sg13g2_buf_2`` cells in front of its input, one for
every 0.12 ns, as long as its own latest sink stays at or before the
latest arrival. On the timing-driven placement this put 661 cells ahead of
604 of 1,173 leaves and narrowed the spread of the late arrivals from
0.640 ns to 0.521 ns (run B, placement parasitics).

In shift the sample and SPI trees hang on ``clk`` behind their clock
muxes. Fed from leaves of the core tree, they ended about 0.4 ns after its
latest sink. Each mux therefore takes its test input from a trunk tap of
its own, ``clock_test_driver``, beside the trunk's last buffer, and gets
``sg13g2_buf_2`` cells in front of that input until the midpoint of its
tree sits at the centre of the core tree's window at the slow corner, in
up to three passes. The functional side of the muxes is not touched.

The targets are an insertion delay of at most 3.5 ns from the pad and a
skew of at most 0.6 ns, at every corner in both modes. Insertion delay is
taken from the arrival at the ``clk`` pad's external pin to the latest
arrival at a sink, so it holds the pad cell but not the board driver that
the constraints place ahead of the pad (0.30 ns at the slow corner). The
skew is the spread of the late arrivals over every flip-flop, latch and
SRAM clock pin, the latest minus the earliest. Releases 1.0 and 1.1 took
the pad pin's arrival off the spread as well, which understated it by
about 0.30 ns.

The timer's own latency and skew reports compare early with late arrivals,
so they include the 5% derate on both sides. The flow prints them next to
the spread of the late arrivals.

7.5 Timing repair
-----------------

Every port sits on a pad, so its budget counts from the clock's edge at the
clock's own pad pin and the tree's latency enters no input or output delay.
Once the tree stands, the scan enable is released from its case analysis for the rest of
the stage. It is constant in functional mode, so the electrical repair
would otherwise leave its net with one load per flop, and the shift path
from each flop to the next scan input would get no hold repair. The
electrical repair buffers that net, and setup and then hold are repaired at
both corners, with a hold margin of 0.03 ns. The hold cells of the SRAM
inputs are legalized outside the 40 um keep-out of each pin face, at the
edge of the channel.

After the setup repair, every run of three or more ``rebuffer`` cells that
each drive only the next is cut back to its first cell, and those paths
are repaired again by sizing alone. The repair strings such chains within
a few microns (25 ``sg13g2_buf_1`` cells, 2.97 ns, on run H0's worst
path). Every name is resolved and the instance count checked before and
after the removal, since an unmatched name makes the removal strip every
buffer, the clock tree too.

Before the hold repair, each SRAM input that fails hold gets delay cells
of its own, right at the pin. Left to the repair, the delay went in at a
driver further up and also delayed the logic sharing that net (run G1:
102 delay cells, 95 of them ahead of detection's compare). The same step
runs before the hold repair at global route and in every ECO round, and
the floorplan check fails on any delay cell that reaches both an SRAM
input and other logic.

8. Routing
==========

8.1 Layers
----------

Signals route on Metal2 to Metal5. The platform's RC table gives Metal1
no capacitance and 5.5 times the resistance of Metal3, so on run A the
nets that global routing put on Metal1 (11.8% of its tracks) read up to
1.1 ns slow on clock leaves of 40 fF. From run C on, Metal1 carries no
routing. The global router keeps back a share of each layer's tracks so
that the detailed router finds room around pins and vias, as listed below.

.. table:: Global routing adjustment

   ======  ==========
   Layer   Adjustment
   ======  ==========
   Metal2  0.65
   Metal3  0.30
   Metal4  0.15
   Metal5  0.10
   ======  ==========

On run D the overflow that was left at higher settings lay in the 40 um
gap between two macro rows beside the spine.

8.2 Antennas
------------

The SRAM abstracts carry no antenna values, so the router cannot see the
gate area behind a macro input or the charge that a macro output brings to
its loads. Before global routing, an ``sg13g2_antennanp`` diode is placed
beside every macro input and beside every gate that a macro output drives.
After global routing, ``repair_antennas`` adds jumpers to higher layers
and diodes where the technology's rules require them. Where diodes are still missing after
detailed routing, repair and routing are run again, at most twice.

The kit's antenna deck, which the sign-off runs, counts a net as protected
by any diode that joins it, even one that only a higher metal reaches, and
it reads the macros' own gates. ``scripts/antenna_strict.sh`` derives a
stricter deck from the kit's at run time, in which a diode protects a net
only at the levels where it already joins it, runs it on the chip's GDS
and fails on any cumulative metal ratio over 220 (the deck's 200 with the
10% that the sign-off tool's closing guide, section ihp-sg13g2, lets
stand for this deck) and on any other antenna marker. ``make signoff`` runs
it beside the sign-off, on one thread, for about an hour. On run F2's GDS
it found two nets at 210.0 and 214.5, each ending on a gate inside an
SRAM of detection's grid (``runs/F_spare_cells.rst``, section 6).

8.3 Repair at global route
--------------------------

Before global routing, any clock net with more than eight loads (the root
of the ``spi_sck`` tree had 16) is split among copies of its driver, each
taking the loads nearest one another, so every branch gains one stage. The
test-mode net, which the electrical repair skips while it is under case
analysis, is repaired with both mode pins freed.

Placement parasitics underestimate nets that detour round the macro bands.
On run T6 global routing put 0.27 pF on single-drive gates in detection and
setup fell from +0.03 ns to -4.19 ns. After global routing the flow
therefore repairs slew and capacitance, then setup and then hold with the
router's parasitics, and routes the changed nets again after each step.

8.4 Detailed routing
--------------------

Global routing must end without overflow, or the flow stops before
detailed routing. The database is written after global routing and after
detailed routing. The flow fails if the router leaves any violation, any
antenna violation or any unrouted net.

8.5 Repair on the routed database
---------------------------------

The routed database is extracted by the sign-off's own parasitics check,
and the repair reads those SPEF files for the slow and fast corners. One
session times four scenes, the functional and the shift mode at both
corners, so that no repair in one mode can undo the other. Slew and
capacitance are repaired with both mode pins freed, then setup, then hold.
The clock trunk is held out of the repair. Every net keeps its extracted
parasitics until the repair changes it, and a changed net then gets the
fitted wire RC, with the fast corner's capacitance scaled by 0.786 as in
every other stage. The design repair takes twice that RC, because a net
that crosses a macro row is routed round it.

A changed net is timed as a straight wire, while a net whose cells stand
on both sides of a macro row beside the column is routed round the row.
Run E2's rounds resized the gate that drove such a net, counted the path
as met on the estimate, and the extraction found the detour again (-0.32
and -0.39 ns on the same six endpoints). Before anything is estimated,
every net on a setup path within 0.20 ns of failing that is routed over
twice its pin box and over 300 um gets a ``sg13g2_buf_8`` beside its
driver, chosen on the extracted wire, unless a buffer or inverter of size
8 or 16 already drives it. The short net to the new buffer then carries
the gate, and the buffer drives the detour. A round is still judged by
the extraction that follows it, since the estimate of the new long net
is a straight wire too.

A buffer can also stand far from both its driver and its loads. On run
H4's routed database the worst path at 6.90 ns (-0.076 ns, detection's
compare from ``write_sum[10]`` into ``semi_output[26]``) ran from the
``sg13g2_nand4_1`` ``_194828_`` through 389 um of wire to the buffer
``place16906`` and back through 339 um to its only load, 49 um from the
nand4_1. The buffer had stood there since placement, and the nand4_1 took
1.44 ns into its 83 fF. The first ECO round upsized the buffer, which
loaded the nand4_1 more, counted the path as met on the estimate, and
the extraction read -0.195 ns, so the judge dropped the round; the next
round repeated it exactly. Before any repair, every buffer on a setup path
within 0.20 ns of failing that stands over 100 um outside the box of its
driver's and loads' pins, with its two nets routed over twice that box's
half perimeter, is therefore moved to the middle of those pins, and both
of its nets are rerouted. A buffer whose fence does not hold that point
stays. On run H4 the step moved only ``place16906`` (355 um), and the
round, judged on the extraction, took setup at slow from -0.076 ns to
+0.189 ns.

In shift every clock mux selects ``clk``, so the scan inputs meet a clock
tree that the functional mode never times against them. The hold repair
does not buffer the nets that the input pads drive, so each chain's first
scan pin gets ``sg13g2_dlygate4sd3_1`` cells in front of it until its hold
slack reaches 0.15 ns. That margin is wider than the 0.02 ns of the other
hold endpoints because run E2's second round estimated 0.135 ns at
``scan_in[1]`` where the extraction found -0.042 ns, and the shift paths'
setup is timed at the 40 ns test clock.

Only new and resized cells are legalized. A cell counts as changed when its
place, its master or the net on any of its pins differs from the record
taken before the repair, so cells whose input pins the repair swapped are
caught too. The session prints its own estimate of every scene before and
after the reroute, but does not act on it. The global router follows the
repair incrementally, the wires of the changed nets and of the nets under
the trunk's rule are removed, and the detailed router routes only the nets
without wires, with every other wire kept. Antenna repair is run again
where the new routes need it.

Each round is judged on the sign-off's extraction. The round's database is
extracted and timed by ``signoff run --only parasitics,slack,electrical``,
as its start was, and ``flow/scripts/eco_judge.py`` compares the two
reports. The round is dropped, and its start database kept in its place,
if the negative part of any worst setup or hold slack of a mode and
corner grows by more than 1 ps, if a slack item that passed fails, or
if any slew, capacitance or fanout item has more pins over its limit. A
report that lacks one of these figures stops the flow. The extraction of
the kept database is the next round's start.

The ECO of run E2 changed 462 cells and rerouted 234 nets. Timed on the
sign-off's extraction, it took setup from -0.405 ns to -0.322 ns (the same
six endpoints), fast-corner hold from -0.044 ns to passing, scan-input hold
from -2.06 ns to -0.029 ns on one endpoint, and slew from 9 pins to 2. The
repair's own estimate had shown setup met. The rerouted nets took a longer
way than the estimate, so the flow runs a second round on the first
round's extraction. Run F1, the first with spare cells, ended its second
round with one hold endpoint at -0.007 ns at the fast corner
(``spectrum_composite.read_data[20]`` to the scan data input of
``multiply.high_im[24]``). The round's hold repair started from that
endpoint at -0.007 ns and ended with no cell added and +0.020 ns on its
estimate, which the extraction did not confirm. Run F2's third round did
the same. The flow therefore runs a fourth and last round in which every
hold endpoint that fails on the extraction, and whose net the repair left
alone, gets one ``sg13g2_dlygate4sd3_1`` in front of it, unless its setup
slack is under 1 ns. Tried on run F2's database, that round put one delay
cell in front of ``high_im[24]``, and the extraction then found hold met
by +0.023 ns at the fast corner in both modes, setup unchanged at +0.170 ns
and every slack, slew, capacitance and fanout item passing.

8.6 Metal-only ECO
------------------

A late logic fix is made on the final database by ``make eco_metal``, on
the spare cells of section 5.3 and on metal and vias only. The RTL change
is a patch in ``eco/``, which is applied to a copy of the RTL and
synthesized with the project's settings. The old and new netlists are
simulated with the same random words at every register output, macro
output and input port; an endpoint whose word differs is changed, and its
cone is followed back to nets that the old netlist already has. The new
gates must be of the spare mix (AND2, OR2, AO21 and the gates with an inverted
input are split into it). Each takes the free spare nearest the middle of
its own pins, from the endpoints backwards, within 300 um. The old gates
stay in place, unread.

The changed nets are routed in a session read from the DEF, in which every
other net is held as special wiring with its exact shapes, so that the
router cannot move it. A held net that a changed net runs into is
released and routed again in the next attempt, up to three. An antenna on
a changed net gets jumpers to a higher layer, since no diode can be added.
If one is still left, every changed net is routed again without the top
signal layer. On run H4's final database the new net into the irq
register's data pin ran 296 um up Metal4 from the pin and jogged on Metal5
near its driver, so until Metal5 is made the pin's gate alone collected
the Metal4 run's charge (ratio 268.7 against 200). The jumpers mended
nothing, since Metal5 runs across Metal4. Routed on Metal2 to Metal4, the
jogs lie below the long runs and join them to the driver first, and no
changed net broke the rule.
The routed nets are spliced into the DEF, which is then compared with the
start: every other net, cell and special wire must be unchanged. The GDS
follows through the project's own recipe, and
``signoff/teesta_acq_eco.toml`` judges the result with ``[frozen]`` keeping
the base layers, the pins and the outline. The trial on run F2's database
is recorded in ``runs/F_eco_metal_trial.rst``.

9. Final views
==============

Fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) close every gap in the
rows after routing. Decap cells are not used, because they break the
Metal1 spacing rule M1.b. The fill cells carry only the Metal1 rails, so
they leave the routing untouched. The final database, DEF, Verilog netlist
and a copy of each mode's SDC are written next.

The GDS is streamed from the final DEF with KLayout, with the platform's
layer map and the full paths of every LEF, so that no via is lost. The
cells are replaced by the GDS of the standard cells, the I/O cells, the bond
pad and the four SRAMs. The seal ring and the metal fill (Metal1 to
TopMetal2) are then added to the top cell by the PDK's ``sealring.py`` and
``filler.py``. The script's Activ and GatPoly fill is not run, because it
takes well over half an hour on a die of this size. The flow's own
``density_fill.py`` fills Activ, GatPoly and Metal1 in tiles outside the
cell outlines instead.

The kit's metal filler keeps 1.5 to 2.0 um from drawn metal, which left the
logic between the SRAM rows of run D near 11% on Metal2, so global Metal2
density (M2.j) and 24 windows of 800 um (M2Fil.h, M3Fil.h, M4Fil.h) failed.
``density_fill.py`` therefore also adds Metal2 to Metal5 filler at the
filler rules' own limits (0.42 um to metal and to other filler, 1.0 to
5.0 um wide) in every 100 um square under 35% on that layer, clear of the
macro and pad outlines. On run D's GDS the kit's density deck then passed
every rule (Metal2 40.8% global, smallest 800 um window 31.6%), and its
Metal2 to Metal5 width, spacing and filler rules gave no marker. The added
fill is not seen by the sign-off's extraction, which works from the DEF.
The step takes about 30 minutes and 12.5 GB.

10. Speed grade 145 MHz
=======================

10.1 Budget of a register-to-register path
------------------------------------------

The 145 MHz grade runs the core clock at 6.90 ns on the same database as
the 137 MHz grade. At the slow corner (1.08 V, 125 C) a path between two
scan flops on ``clk`` has the budget below. The clock-to-output and setup
figures are those of the worst paths of run G1's sign-off and of run H0.

.. table:: Register-to-register budget at the slow corner

   ============================================  ===========  ===========
   Item                                          6.90 ns      7.30 ns
   ============================================  ===========  ===========
   period                                        6.90         7.30
   setup uncertainty                             -0.25        -0.25
   clock-to-output, ``sg13g2_sdfrbpq_1``/``_2``  -0.40..0.65  -0.40..0.65
   setup time of the capturing scan flop         -0.33..0.39  -0.33..0.39
   launch after capture, after reconvergence     -0.02..0.10  -0.02..0.10
   left for logic and wire                       5.2..5.8     5.6..6.2
   the same before the late derate of 1.05       5.0..5.5     5.3..5.9
   ============================================  ===========  ===========

The grade therefore takes about 0.4 ns from every path, and each of the
classes that fail in run H0 (``runs/H0_grade145_measure.rst``) must give
that back by structure, not by repair.

10.2 Macro read arcs
--------------------

Each SRAM wrapper registers its read data. At the slow corner a macro's
clock-to-output is 5.13 to 5.49 ns at the tree's slew. With the read
register at the pin face (under 0.1 ns of wire), its setup time of about
0.33 ns and 0.25 ns of uncertainty, the arc needs about 5.9 ns against
6.90, and leaves about 0.7 ns for the difference between the macro's and
the register's clock arrival and for the wire to the register. In run
G1 the read register of ``spectrum_reference`` stands about 1 ns of
buffers and wire away from the pin, which misses 6.90 ns by 0.05 ns. No
macro clock offset is used, because the spread bar of 0.6 ns (section 7)
has no room for one.
