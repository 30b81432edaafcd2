=======================
MORESCA-DPD integration
=======================

The transmitter places eight ``moresca_dpd`` instances in one row, one per
transmit chain, abutted from west to east. Each instance takes its chain's
baseband samples on its south edge and drives that chain's DAC on its north
edge. The observation bus of the shared feedback receiver enters the westmost
instance, is registered once in every instance and leaves on the east edge
straight into the next one, so the bus needs no wiring of its own. Everything
else (clocks, resets, the AXI4-Lite slave, the interrupt and the scan ports) is
on the south edge, and each instance has its own set. The supply pins are
straps on M9.

Position p counts the instances from 0 (westmost, fed by the receiver) to 7.
All eight instances are placed in the same orientation, because a mirrored
instance would put its bus pins on the wrong edge or at other heights.


Outline and pins
================

The outline is a rectangle of 121.554 um by 157.95 um (2,251 sites by 585 rows),
so the row of eight is 972.432 um long. The origin is the south-west corner.
Every signal pin is a shape 0.024 um wide and 0.192 um deep that touches the
outline, and its offset below is the centre of that shape on the M4 or M5 track
grid (0.048 um pitch from 0.012 um). South and north pins are given by their x
offset from the west edge, west and east pins by their y offset from the south
edge. Within a group the pins follow the port list, each bus from bit 0 up, from
west to east or from north to south.

.. list-table:: Pin groups
   :header-rows: 1
   :widths: 34 8 10 8 24 12

   * - Pins
     - Count
     - Edge
     - Layer
     - Offset (um)
     - Pitch (um)
   * - ``tx_i``, ``tx_q``, ``tx_valid``
     - 25
     - south
     - M5
     - x = 9.900 to 38.700
     - 1.2
   * - ``dac_i``, ``dac_q``, ``dac_valid``
     - 25
     - north
     - M5
     - x = 9.900 to 38.700
     - 1.2
   * - ``rst_n``, ``clk``, ``axi_clk``, ``axi_rst_n``
     - 4
     - south
     - M5
     - x = 58.956, 60.156, 61.356, 62.556
     - 1.2
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - south
     - M5
     - x = 65.196 to 72.108
     - 0.432
   * - ``s_axi_aw*``
     - 14
     - south
     - M5
     - x = 72.540 to 78.156
     - 0.432
   * - ``s_axi_w*``
     - 38
     - south
     - M5
     - x = 78.588 to 94.572
     - 0.432
   * - ``s_axi_b*``
     - 4
     - south
     - M5
     - x = 95.004 to 96.300
     - 0.432
   * - ``s_axi_ar*``
     - 14
     - south
     - M5
     - x = 96.732 to 102.348
     - 0.432
   * - ``s_axi_r*``
     - 36
     - south
     - M5
     - x = 102.780 to 117.900
     - 0.432
   * - ``irq``
     - 1
     - south
     - M5
     - x = 118.332
     -
   * - ``obs_in_*``
     - 29
     - west
     - M4
     - y = 31.596 to 15.468
     - 0.576
   * - ``obs_out_*``
     - 29
     - east
     - M4
     - y = 31.596 to 15.468
     - 0.576

The transmit and DAC pins sit at the same x offsets, over the transmit datapath
column on the west side of the block. The observation pins of both edges share
one band of y offsets below the Gram SRAM, bit for bit, as the next table shows.
The west pins are centred at x = 0.096 um and the east pins at x = 121.458 um.

.. list-table:: Observation bus offsets (west and east alike)
   :header-rows: 1
   :widths: 30 30 20

   * - West pins
     - East pins
     - y (um)
   * - ``obs_in_i[0]`` to ``[11]``
     - ``obs_out_i[0]`` to ``[11]``
     - 31.596 to 25.260
   * - ``obs_in_q[0]`` to ``[11]``
     - ``obs_out_q[0]`` to ``[11]``
     - 24.684 to 18.348
   * - ``obs_in_valid``
     - ``obs_out_valid``
     - 17.772
   * - ``obs_in_sync``
     - ``obs_out_sync``
     - 17.196
   * - ``obs_in_chain[0]`` to ``[2]``
     - ``obs_out_chain[0]`` to ``[2]``
     - 16.620 to 15.468

These offsets are those of the frozen outline, as the floorplan script places
them. Runs recorded before the outline was frozen used a trial outline of
120.042 um by 156.06 um, and views written from those databases have other
offsets. The LEF abstract of the hand-off is the reference for the exact shapes.

The abstract blocks every layer that holds a shape of the block over the whole
outline, which is M1 to M9 here, so the chip routes nothing across an instance.


The row
=======

``obs_out_*`` of instance p touches ``obs_in_*`` of instance p + 1 at the shared
edge, with no wire between them. The feedback receiver drives ``obs_in_*`` of
instance 0 and must meet the same input budget as an abutted neighbour (578 ps,
see the constraints below). Each instance passes the bus on with a delay of one
``clk`` cycle, through 29 flops that neither reset touches, so an instance held
in reset does not cut the bus for the instances east of it.

The flat path across an abutment is the output leg of one instance plus the
input leg of the next, against 889 - 27 = 862 ps (*MORESCA-DPD specification*,
section Timing budgets). That argument and the block's own row check assume that
both instances see ``clk`` at the same latency at their pins. Any difference
between neighbours enters the bus path directly, so the chip must balance the
``clk`` legs of the eight instances and time the seven abutments with its own
clock arrivals and the Liberty models.

Each instance takes the observation samples whose ``obs_in_chain`` equals its
``CHAIN`` register. ``CHAIN`` resets to 0 in every instance, so software gives
each instance its chain number before the first capture. The observation delay
``OBS_DELAY`` of instance p includes the p cycles that the bus spends in the
instances west of it.

Swap alignment
--------------

A strobe on ``obs_in_sync`` reaches instance p one cycle per position later than
instance 0. Software therefore sets ``SYNC_DELAY`` to 7 - p (*MORESCA-DPD
specification*, section Coefficient bank and swap timing), and the register
itself is described in *MORESCA-DPD interface*, section SYNC_DELAY. If the
strobe is high on the pins of instance 0 in cycle s, every chain computes its
first sample with the new set from the sample on ``tx_*`` in cycle s + 8, which
leaves on ``dac_*`` in cycle s + 20.

.. list-table:: SYNC_DELAY by position
   :header-rows: 1

   * - Position p
     - Strobe at the pins
     - ``SYNC_DELAY``
     - Last old sample on ``tx_*``
     - First new sample on ``tx_*``
     - First new sample on ``dac_*``
   * - 0
     - s
     - 7
     - s + 7
     - s + 8
     - s + 20
   * - 1
     - s + 1
     - 6
     - s + 7
     - s + 8
     - s + 20
   * - 2
     - s + 2
     - 5
     - s + 7
     - s + 8
     - s + 20
   * - 3
     - s + 3
     - 4
     - s + 7
     - s + 8
     - s + 20
   * - 4
     - s + 4
     - 3
     - s + 7
     - s + 8
     - s + 20
   * - 5
     - s + 5
     - 2
     - s + 7
     - s + 8
     - s + 20
   * - 6
     - s + 6
     - 1
     - s + 7
     - s + 8
     - s + 20
   * - 7
     - s + 7
     - 0
     - s + 7
     - s + 8
     - s + 20

For a strobe on the pins of an instance in cycle s, the countdown uses the value
that ``SYNC_DELAY`` holds after ``clk`` edge s, the edge that ends that cycle. A
write of ``SYNC_DELAY`` during a countdown only affects the next one.


Clocks and constraints
======================

``clk`` (889 ps, 1.125 GHz) and ``axi_clk`` (1,778 ps, 562.5 MHz) come from one
source. ``axi_clk`` is ``clk`` divided by two, with its rising edges aligned to
every second rising edge of ``clk``. The two domains exchange data inside the
block through the AXI bridge and the registers. Because the clocks are
synchronous, these crossings have no synchronizer and are timed as ordinary
paths of one ``clk`` period.

The chip must bring the two rising edges that coincide to the two pins of each
instance within 25 ps of each other, in either direction, at every corner
(*MORESCA-DPD interface*, section Clock pin offset). The block's constraints
add this offset to the uncertainty of every path between the two clocks, so an
offset within 25 ps is covered by the block's sign-off. The chip cannot see
those paths, because the timing views hold only port arcs. It must therefore
check, as a constraint of its own, that the latency of ``axi_clk`` at each
instance's pin minus that of ``clk`` lies within plus or minus 25 ps.

The block's constraints assume the following:

* ``clk`` at 889 ps and ``axi_clk`` at 1,778 ps in ``func``, and both at
  10,000 ps in ``shift``, with rising edges aligned and no clock groups.
* Uncertainty of 27 ps for setup and 8 ps for hold within one clock, and 52 ps
  and 33 ps between the two clocks.
* A derate of 5% either way on cell and net delays, and 10% either way on the
  SRAM macros, whose models exist only at the typical corner.
* Clock pins driven by BUFx4_ASAP7_75t_R, other inputs by BUFx2_ASAP7_75t_R,
  and 10 fF on every output.
* Port delays counted from the clock arrival at a register near the mean
  arrival of its clock, so the block's own insertion delay (limited to 350 ps,
  with 80 ps of skew) is not part of them.

.. list-table:: External delays at the pins (minimum 0 ps everywhere)
   :header-rows: 1
   :widths: 30 12 18 14 26

   * - Ports
     - Clock
     - ``func`` (ps)
     - ``shift`` (ps)
     - Note
   * - ``tx_*``
     - ``clk``
     - input 400
     - 889
     -
   * - ``dac_*``
     - ``clk``
     - output 356
     - 889
     -
   * - ``obs_in_*``
     - ``clk``
     - input 578
     - 889
     -
   * - ``obs_out_*``
     - ``clk``
     - output 578
     - 889
     -
   * - ``s_axi_*``, ``irq``
     - ``axi_clk``
     - 889
     - 889
     -
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 889
     - 889
     - in ``func`` ``scan_out`` is 0 and ``scan_in`` setup is not timed
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``axi_clk``
     - 889
     - 889
     - in ``func`` ``scan_out`` is 0
   * - ``rst_n``, ``axi_rst_n``
     - own domain
     - asynchronous
     - asynchronous
     - at most 889 ps from the pin to the first synchronizer stage, no hold check

The Liberty models are written from the routed clock trees, so their arcs
include the insertion delay. They are written without a driving cell on ``clk``
and ``axi_clk``, and the chip's own clock transition at those pins applies.


Resets
======

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and asynchronous at the pins, and each passes a two-flop synchronizer
inside the block, so the chip need not synchronize them. Either reset can be
asserted alone, in any instance, and no port accepts a transfer while the logic
behind it is in reset. A clean start needs both resets low for at least 16
``clk`` cycles with both clocks running. After that ``dac_i`` and ``dac_q`` are 0
until the first valid sample arrives, and both coefficient sets hold the identity
set.

.. list-table:: Each reset alone (*MORESCA-DPD interface*, section Resets at the ports)
   :header-rows: 1
   :widths: 16 34 20 30

   * - Reset
     - Stops or clears
     - Carries on
     - First transfer after release
   * - ``rst_n``
     - core control state, both coefficient sets, status, registers, a running
       capture or update, transmit samples (dropped, ``dac_valid`` low). A
       pending AXI access is answered with SLVERR.
     - the observation bus, the AXI domain
     - ``rst_n`` first sampled high at ``clk`` edge k. The sample at edge k + 2 is
       the first one taken, ``dac_valid`` is first high in the cycle that ends at
       edge k + 14, and the first AXI transfer completes at the second
       ``axi_clk`` edge after ``clk`` edge k + 1 at the earliest.
   * - ``axi_rst_n``
     - the bridge (no ready, no response), ``irq`` (low)
     - transmit, capture, update, swap countdown, all registers
     - ``axi_rst_n`` first sampled high at ``axi_clk`` edge j. The first AXI
       transfer completes at edge j + 3 at the earliest.

An access in the first cycle after either reset waits until the bridge sees both
resets inactive, and is then accepted as usual. An access cut by a reset is not
replayed.

A pulse that no clock edge samples cleanly is lost in the synchronizer. Asserted
alone, ``rst_n`` is held low for at least two ``clk`` cycles, and a core reset can
be as short as one ``clk`` cycle when it is synchronous to ``clk``. ``axi_rst_n``
alone is held low for at least four ``axi_clk`` cycles, or three when it is
synchronous to ``axi_clk``, so that BVALID and RVALID are low before a master that
shares the reset leaves it. Each domain is in reset from the second edge of its
clock after its pin is first sampled low.


Sync strobe and arming
======================

Each instance swaps on the first strobe it sees after it is armed, and the eight
instances are armed by eight separate AXI writes. A strobe that arrives while
only some of them are armed splits the row between two coefficient sets, and no
``SYNC_DELAY`` setting can repair that. The strobe source must therefore hold
``obs_in_sync`` low from the first ARM command of a round until every instance of
the row reports ``armed`` in ``STATUS``, and only then send one strobe
(*MORESCA-DPD interface*, section Sync strobe and arming). A free-running
periodic strobe must not be connected unless it is gated this way.

Only the chip can enforce this. Each instance sees its own arming and nothing of
the others, and an ARM ignores a strobe that is on the instance's pins before
the fourth ``clk`` cycle after its transfer (*MORESCA-DPD interface*, section
Where requests meet). Note that ARM is refused (SLVERR) while an update runs, so
software reads ``armed`` back from each instance rather than counting its own
writes. DISARM cancels a round in an instance that is armed or counting down.

Once ``armed`` reads 0, ``swapped`` tells software whether the round ended in a
swap or was cancelled. Releases 1.0, 1.1 and 2.0 set ``swapped`` one ``clk`` edge
after the copy, so for one ``clk`` cycle after the copy STATUS reads ``armed`` 0
and ``swapped`` 0. On those releases, once ``armed`` reads 0, software reads
STATUS once more and takes ``swapped`` from that second read. A later read always
lands at least one ``clk`` edge after the copy, so it shows the flag. Release 2.1
sets ``swapped`` at the copy edge and needs no second read.


Supply
======

The supply pins are the M9 straps. They run north to south, each 1.6 um wide,
with one VDD and one VSS strap every 10.8 um, so the straps of the two supplies
alternate 5.4 um apart. An M8 strap lies under each M9 strap with the same
outline and supply. The chip grid joins the block at these M9 straps.

The static drop limit is 3% per rail, 18.9 mV at 0.63 V. The drop in the chip
grid down to the M9 straps and the drop inside the block add, so the limit covers
both, and the chip grid gets what the block leaves. The block's own drop is
worst at the Gram SRAM on both rails, with the block fed over the M9 straps from
ideal supplies.

.. list-table:: Static drop per rail (percentages of 0.63 V)
   :header-rows: 1

   * - Release
     - Block, VDD
     - Block, VSS
     - Left to the chip grid, VDD
     - Left to the chip grid, VSS
   * - 1.0 (1.125 GHz)
     - 12.5 mV (1.98%)
     - 15.5 mV (2.46%)
     - 6.4 mV
     - 3.4 mV
   * - 2.0 (1.25 GHz)
     - 13.8 mV (2.19%)
     - 17.2 mV (2.73%)
     - 5.1 mV
     - 1.7 mV

The block's analysis draws 3 mW for each fakeram_256x64 and 4 mW for the
fakeregfile_128x64 at 1.125 GHz, and 10/9 of that at 1.25 GHz, an assumption in
place of a macro power model, so the block's figures are estimates.


Scan
====

Each instance has eight scan chains, each within one clock domain. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 6
     - ``clk``
     - 901 or 902 each, 6,312 in all
   * - 7
     - ``axi_clk``
     - 93

Shift runs at 100 MHz on both clocks (the ``shift`` constraints use a period of
10,000 ps), so ``axi_clk`` is not divided in shift. ``scan_en`` is 1 in
``shift`` and 0 in ``func``. It also enables the coarse clock gates, so every
flop of a chain is clocked during shift. Each ``scan_out`` is an AND with
``scan_en`` and is 0 in ``func``. The scan flops (SDFH) have only a QN output,
so a chain inverts at every stage, which the test patterns must allow for.

The constraints hold ``scan_en`` constant in both modes, so no path from that pin
is timed. A change of ``scan_en`` must have settled in every instance before the
next clock edge that depends on it.


Views
=====

``make gds`` writes the layout, and ``make views`` writes the other views of the
routed block into the flow's ``views`` folder.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - File
     - Corners
   * - Layout
     - ``6_final.gds`` of the flow's results
     -
   * - Abstract
     - ``moresca_dpd.lef``
     -
   * - Timing models
     - ``moresca_dpd_ss.lib``, ``moresca_dpd_tt.lib``, ``moresca_dpd_ff.lib``
     - SS (0.63 V, 100 C), TT and FF, ``func`` constraints
   * - Netlist
     - ``moresca_dpd.v``
     - without fill, decap and tap cells
   * - Parasitics
     - ``moresca_dpd.spef``
     - one extraction, which serves SS, TT and FF, because the extraction rules
       hold a single corner
   * - Integration constraints
     - ``moresca_dpd_func.sdc``, ``moresca_dpd_shift.sdc``
     - one file per mode, written with the SS and FF libraries loaded

The kit holds no layout for the two SRAM macros, so the GDS carries them as empty
cells, and their LEF describes them.

Release 1.1 (register revision 0x02, with the clipping monitor) is release 1.0's
routed block after a functional ECO. ``make signoff`` writes its views under the
same names into the flow's ``views_clip`` folder, and its layout is the
``6_final.gds`` of the variant ``clip_eco``. Its outline, ports, pin shapes and
pin order are those of release 1.0, which the ECO's sign-off configuration holds
in its frozen table, so a chip floorplan made for release 1.0 takes it unchanged.
The Liberty models, the netlist and the SPEF differ from release 1.0's, and the
chip must time with the views of the release it places. Firmware tells the two
apart by the revision field of ``ID``.

Choosing a grade
----------------

Release 2.0 is a second speed grade of revision 0x02, for a 1.25 GS/s DAC. It
runs ``clk`` at 800 ps and ``axi_clk`` at 1,600 ps, and is otherwise the
function of release 1.1 cycle for cycle, with the same registers, latency and ID
(0x4D440229). Its layout is new, but its outline, pins and supply pins are
release 1.0's, which the grade's sign-off compares exactly with release 1.0's
abstract. Either grade therefore drops into the same row floorplan, and the
chip picks the grade by the DAC rate it serves. The eight instances of a row
share one clock and the observation bus between them, so a row holds one grade.

Release 2.1 is release 2.0 with a metal-only ECO on its routed database that
mends the timing of ``STATUS.swapped`` (section Sync strobe and arming). Its ID
register is unchanged (0x4D440229), so software cannot tell releases 2.0 and 2.1
apart by ID.

``make signoff`` writes the grade's views under the same names into the flow's
``views_1250`` folder, from the variant ``g1250_eco``, and its layout is that
variant's ``6_final.gds``. Release 2.1's views go into ``views_swap``, from the
variant ``swap_eco``. Its ports, pins and outline are release 2.0's, and one
spare inverter (``spare_g25_inv_2``) now carries logic. The grade's port budgets are tighter in ``func``
(transmit input 360 ps, DAC output 320 ps and the observation bus 520 ps
outside, against 400, 356 and 578 ps), so the chip's wiring to the block must
meet them (specification, section "1.25 GHz speed grade"). In ``shift`` the
scan ports keep 889 ps in both grades. The grade draws more power, because its
clock is faster and its logic is mostly LVT, and it carries spare cells for a
later metal-only change. Their names begin with ``spare_``, and their inputs are
tied low.

The Liberty models carry port arcs only and are written from the ``func``
constraints. Shift timing of the scan ports is therefore taken from the netlist
and the SPEF with ``moresca_dpd_shift.sdc``.

Integration constraints
-----------------------

The block's own constraints, ``flow/moresca_dpd.sdc``, cover both modes and are
what the flow and the sign-off read. They find the reference register of each
port delay in the layout through a procedure of the sign-off tool, which picks a
register whose clock arrival lies nearest the mean arrival of its clock. Before
the clock tree exists the same file times the ports against the ideal clock. A
chip flow has neither the procedure nor the block's layout loaded, so it cannot
read that file.

``make views`` therefore reads the block's constraints once per mode on the
routed database, with its parasitics and the SS and FF libraries, and writes
the result out as plain SDC (``flow/views/write_sdc.tcl``). Every clock, port
delay, uncertainty and case setting is resolved. Each port delay names its
reference pin, the clock pin of a register near the mean arrival of its clock,
and paths between ``clk`` and ``axi_clk`` carry the 25 ps pin offset in their
uncertainty. The files hold the same figures as the block's constraints and
state exactly the conditions under which the block was signed off. They refer to
instance pins of the hand-off netlist and belong with that netlist and its SPEF.

The views folder also holds ``moresca_dpd.sdc``, a copy of the block's own file
without the driving cell on the clock pins. The Liberty models and their check
are written from it. It still calls the sign-off tool's procedure and is not
meant for the chip.

Estimates
---------

The SRAM macros have timing models at the typical corner only, which the block
reads at every corner with 10% derate either way. Every figure on a path that
starts or ends at an SRAM pin is therefore an estimate. This covers the block's
internal setup slack at SS and hold slack at FF on those paths, the access of
218 ps in the specification (section Memories), and the clock arrival at the
macros. The drop figure
rests on assumed macro power, as noted under Supply. The port arcs of the Liberty
models start or end at standard-cell registers and pass through no SRAM.


What was run
============

The views of release 1.0 were written by ``make signoff`` (which runs ``make views VARIANT=base_eco``) from the
routed database of the fourth full pass (``runs/full_4.rst``), whose whole sign-off run ended SIGNOFF PASS. In
the same run the own checks compared the three Liberty models with the extracted netlist (within 1.5 ps) and
timed two abutted instances flat (bus setup +554.6 ps at SS, bus hold +57.2 ps at FF, hold inside an instance
the same flat and alone) (``tests/check_views.py``, ``tests/check_array.py``), and ``tests/check_row.py``
simulated the row of eight at RTL in CI. Their figures, and what was not run, are in ``runs/full_4.rst`` and
``runs/README.rst``.

The views of release 1.1 were written by ``make signoff`` (``make views VARIANT=clip_eco``) from the routed
database of the ECO, whose sign-off run ended SIGNOFF PASS (``runs/clip_eco_1.rst``). The same own checks
passed on them: the three Liberty models lie within 1.5 ps of the extracted netlist, two abutted instances timed flat give bus setup +558.2 ps at SS and bus hold +56.9 ps at FF with hold inside an instance the same flat and alone, and the LEF has release 1.0's size and its 238 pins unchanged. The row simulation in CI runs release 1.0's RTL. No chip-level timing, grid or
DRC run exists.
