=========================
MORESCA-DPD design review
=========================

Before design work the architecture plan was worked through concrete cases:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the hazards of the design itself. The
budgets were recomputed from the requirements. Each fault below comes with the
case that shows it, and the plan was fixed before the RTL was written. A later
change to the architecture is checked the same way and added here.

.. list-table:: Faults and fixes
   :header-rows: 1
   :widths: 4 28 8 26 22 12

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - The bank is armed after update A and update B starts. A strobe lands
       between two coefficient writes of the solver. The active set then gets a
       mix of A and B, or B is lost while done is reported.
     - high
     - UPDATE is refused while armed and ARM while an update runs. AXI shadow
       writes are refused in both states (SLVERR). A DISARM command exists. The
       solver writes only a whole, checked solution.
     - bench ``contention``
     - covered now
   * - 2
     - Instance 2 is held in core reset and drives ``obs_out_valid`` low, so
       instances 3 to 7 lose every capture and never swap.
     - high
     - The 29 pass-through flops have no reset. Only the local pick-off and the
       strobe handling are reset.
     - bench ``core_reset``, flat two-instance timing
     - covered now (bench, and flat row timing on the routed block in the first full pass)
   * - 3
     - With toggle handshakes, a core reset alone clears the copy in the core,
       which then runs the old request again after release (an update nobody asked
       for). An AXI reset alone makes the core run the reset contents of the
       request register.
     - high
     - Four-phase level handshake. Each domain sees the synchronized reset of
       the other, both clear their handshake on either reset, an access cut by a
       core reset gets SLVERR, and no flop has an asynchronous reset.
     - bench ``core_reset`` and ``axi_reset``, four-state reset check, sign-off
       crossings
     - bench and four-state check covered now, crossings wait for the final netlist
   * - 4
     - Scan cannot be built with asynchronous resets, because the ASAP7 scan
       flops (SDFH, SDFL) have none, and the platform bars SDF and ICG cells.
     - medium
     - All registers reset synchronously from the two-flop synchronizers. The
       scan and clock-gate steps lift the bar for the cells they use.
     - scan flush through each chain on the final netlist, chain count and
       length in the floorplan and scan check
     - covered now (``tests/check_scan.py`` flushes 8 of 8 chains on the final netlist)
   * - 5
     - The latency was stated as 11 cycles, but stages 0 to 11 are twelve
       registers. A sample driven in cycle n appears in cycle n + 12.
     - medium
     - 12 cycles, 2 spare to the limit of 14.
     - bench ``workload`` (``latency_cycles`` against the goal), TAPS check
     - covered now
   * - 6
     - In ``func`` mode a core-clock ``scan_out`` has 889 ps outside in an 889 ps
       window, which leaves -27 ps before clock-to-output.
     - high
     - Insertion gates each ``scan_out`` with ``scan_en``, so case analysis holds
       it constant in ``func`` and its budget is timed in ``shift``.
     - sign-off ``sdc`` and ``slack`` in both modes
     - covered now (whole sign-off in both modes on the routed block)
   * - 7
     - At TAPS = 1 the update misses its limit of 24,691 cycles. The Gram step
       alone needs 23,552 cycles, which leaves about 1,100 for the solver.
     - medium
     - Only the independent Gram entries are accumulated (13 per sample at
       K = 5, 33 at K = 9), the basis build overlaps the accumulation, and
       solver rows may be interleaved.
     - bench ``workload`` (``update_cycles`` against the goal), TAPS check
     - covered now
   * - 8
     - With the pass-through register at mid-width, the observation output leg
       (clock-to-output, port buffer and 60 um of wire, about 226 ps in RVT)
       meets 284 ps only before the clock offset of the register is counted.
     - medium
     - The register sits within about 20 um of the east pins, the input leg takes
       the long wire with a repeater, and the clock arrival at the register
       stays near the mean.
     - sign-off port budgets at SS and FF, flat two-instance timing
     - covered now (port budgets pass in sign-off, bus setup +524 ps and hold
       +57 ps flat)
   * - 9
     - With the Gram SRAM in the north band, the three SRAM pin channels get
       about 4 um each, less than the default halo of the platform.
     - low
     - The Gram SRAM moves below the east column of the cluster, one 8 um channel
       runs between the columns, and the floorplan script sets the channel
       widths and halos.
     - routed database without overflow at the SRAM pins, keep-outs and
       orientation in the floorplan and scan check
     - covered now (runs/full_2.rst: no overflow, every macro pin has an access point, no router marker
       once the stacked capture SRAMs stand 2.16 um apart)
   * - 10
     - The mean clock insertion (about 200 to 250 ps) appears to eat into the
       observation output budget.
     - none
     - No fix. Port budgets count from the mean clock arrival at the registers,
       so insertion does not enter them. The real imbalance between the legs is
       fault 8.
     -
     -
   * - 11
     - The capture, the Gram pass and the register window share the four
       single-port capture SRAMs. A CAPTURE during an update overwrites the
       samples the Gram pass is reading, an UPDATE during a capture reads a
       window that is still being written, and a window write changes samples
       under either of them.
     - high
     - CAPTURE is refused while a capture or an update runs, UPDATE while a
       capture runs or no valid capture is held, and capture-page window
       accesses while either runs. A refused access changes nothing, sets
       ``STATUS.refused`` and is answered SLVERR.
     - bench ``refusals``
     - covered now
   * - 12
     - A core reset of one ``clk`` cycle lands either on an ``axi_clk`` edge,
       where the bridge sees it, or between two, where only the core does. In
       the second case ``req`` is still up after the reset, so the core would
       carry out the access again after the reset and answer OKAY, although the
       reset cut it.
     - high
     - The core marks a request that is up during its reset and answers it
       SLVERR without acting on it. The bridge answers SLVERR when it sees the
       core reset while ``req`` is up.
     - bench ``core_reset``
     - covered now
   * - 13
     - The chip brings ``axi_clk`` to its pin 60 ps after ``clk``. A crossing
       between the two clocks inside the block that was signed off with 10 ps
       of hold slack then fails by about 40 ps. Chip timing cannot see it,
       because the timing views hold only port arcs.
     - high
     - The interface names a largest offset of 25 ps either way between the two
       pins. The block's constraints add it to the uncertainty of every path
       between the two clocks (52 ps setup, 33 ps hold), and the chip must
       check the offset as a constraint of its own.
     - sign-off timing with ``flow/moresca_dpd.sdc``
     - covered now, chip-level check is the integrator's
   * - 14
     - Software arms the eight instances one after another, and a periodic
       strobe arrives after the fourth write. Four chains swap and four keep the
       old set until the next strobe, and the sync delays cannot repair that.
     - medium
     - The interface requires the strobe source to hold the strobe off from the
       first ARM of a round until every instance reports ``armed``. A free
       periodic strobe must not be connected.
     - interface rule, no block-level test
     - open at the chip level

The checks named above are these. The bench runs are selected with ``+test=`` on
``tb/moresca_dpd_tb.sv``, and the names are kept in this table only.

.. list-table:: Checks
   :header-rows: 1
   :widths: 32 68

   * - Check
     - What it does
   * - bench ``workload``
     - sustained traffic, measuring throughput, latency and update cycles
       (FIGURE lines) and giving the activity for power
   * - bench ``core_reset``
     - holds ``rst_n`` in mid-traffic and in mid-access, checks that
       ``obs_out_*`` still equals ``obs_in_*`` one cycle later, and makes an
       access in the first cycle after release. One-cycle resets on and between
       ``axi_clk`` edges under a pending access must give SLVERR, and no
       register or command may take effect after the reset.
   * - bench ``axi_reset``
     - the same for ``axi_rst_n``, checking that no register changes except by a
       completed access
   * - bench ``refusals``
     - UPDATE with no valid capture, then CAPTURE, UPDATE and window accesses
       against a running capture and a running update, each answered SLVERR with
       ``STATUS.refused`` and no change to the SRAMs, the flags or the held
       ``MEM_LO`` data. A plain capture and update afterwards must give the
       model's coefficients.
   * - bench ``contention``
     - swap and update commands in each order with a strobe at each point of the
       solver write, checking that the active set always equals one whole set,
       AXI accesses against a running capture, update and swap, and reads and
       writes offered together
   * - bench ``capture``
     - capture timing, alignment, validity and the stored layout
   * - bench ``singular``
     - a pivot error, from a singular matrix or a NaN or infinite ``LOADING``,
       leaves the shadow set unchanged and sets ``update_error``. A ``LOADING``
       of 1.5 * 2^127 flushes every reciprocal to zero and gives the zero set.
   * - bench ``saturation``
     - rounding and saturation at full-scale samples and coefficients
   * - bench ``sync_swap``
     - swaps at sync delays 0, 1, 7 and 255 with the exact first sample on the
       new set, ignored strobes and DISARM
   * - bench ``registers``
     - address map, reset values, access types and responses
   * - TAPS check (``tests/check_taps.py``)
     - latency and update cycles at TAPS = 1 and 3
   * - four-state reset check (``tests/check_reset_x.py``)
     - short Icarus simulation in which no control output is unknown after reset
   * - floorplan and scan check (``tests/check_floorplan.py``)
     - in CI, holds the placed design and the flow settings to utilization,
       keep-outs, pin sides, macro orientation, scan chains and routing layers
   * - sign-off command
     - ``sdc``, ``slack``, port budgets in both modes and clock-domain crossings
   * - flat two-instance timing
     - two abutted copies of the routed netlist with their parasitics, setup at
       SS and hold at FF (``tests/check_array.py``)
   * - scan flush
     - shift through each chain on the scan-inserted netlist (``tests/check_scan.py``)


1.25 GHz speed grade
====================

The plan and the sign-off limits of the 1.25 GHz grade went through one review
of the same kind. It covered the budgets, the limits and the change between
modes, and whether the grade drops into the row. The port budgets, the bus path
between abutted instances, the SRAM read, the 10/9 scaling of power and drop
(about 72 mW and 2.46%), the time the grade needs, the SLVT limit, the update
bound and the outline were recomputed and agree with the plan. The faults below
were found, and the plan and limits were fixed. The last column names what
covers each fault. The results are those of the grade's own runs and are not
recorded here.

.. list-table:: Faults and fixes of the 1.25 GHz grade
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The grade had no defined source. ``rtl/`` holds revision 0x01, and
       revision 0x02 exists only as patches applied to a copy. A grade built
       from ``rtl/`` reads ID 0x4D440129 and lacks the clipping monitor, while
       its bench and equivalence pass against that wrong RTL. A retiming change
       for the grade had nowhere to go without changing release 1.0.
     - high
     - The grade is built from the same patched copy as release 1.1
       (``flow/config_1250.mk`` reads ``build/clip/src``). A change for the
       grade alone is a further patch on that copy.
     - * the grade's sign-off bench (``signoff/moresca_dpd_1250.toml`` with
         ``design_1250.json``), every run of the top-level bench including
         ``+test=registers`` and ``+test=clipped``, with ID 0x4D440229
       * equivalence against the grade's own synthesis of the patched sources
   * - G2
     - Spare flops with every input tied, clock included, are 50 to 100
       unclocked registers and 150 to 300 unconstrained endpoints in both modes,
       which only sign-off finds, hours later. A spare flop could also be
       stitched into a chain, where its tied clock breaks the shift.
     - medium
     - Spare flops are clocked by the ungated ``clk``, so the tree reaches them,
       and their D, SI and SE are tied. The stitcher skips them by name. Logic
       spares are dont_touch.
     - * CI's placement of the grade with the spares in (``make place
         GRADE=1250`` in ``tests/ci.sh``), which fails on an unconstrained
         endpoint, and ``signoff run --early`` on that placement
       * ``tests/check_spares.py``
       * the scan flush ``tests/check_scan.py`` on the grade
   * - G3
     - The 68% utilization gate counted the design's cells only. At 67.5% for
       the design's cells the spares bring the placed utilization to about
       68.3%, past the gate.
     - low
     - Spares count in utilization, in the Vt mix and in power, and apart only
       in the cell-count figures. Their threshold is stated.
     - ``tests/check_floorplan.py`` and ``tests/check_vt_mix.py`` on the grade
   * - G4
     - The wildcard port entry of the limits gave ``shift`` 800 ps, looser than
       the 889 ps that scan shift keeps in the 1.125 GHz grade. A ``scan_out``
       path of 9.15 ns would pass against 9.2 ns instead of failing against
       9.111 ns.
     - low
     - Separate wildcard entries, 800 ps in ``func`` and 889 ps at every port in
       ``shift``.
     - sign-off ``sdc`` and ``slack`` checks in ``shift`` on
       ``moresca_dpd_1250``
   * - G5
     - Nothing held the grade to the row. An outline of 120.204 um by
       159.72 um passes a die-area maximum of 19,200 um^2 and leaves the east
       bus pins 1.35 um short of the neighbour's, and the arraying checks were
       not named for the grade.
     - low to medium
     - The die area lies between 19,199 and 19,200 um^2. The grade's LEF size,
       every pin shape and the supply pins are compared exactly with release
       1.0's. Both arraying checks are part of the grade's sign-off.
     - * ``tests/check_pins.py`` in lef mode at sign-off (the grade's LEF
         against release 1.0's) and in placed mode in CI's floorplan check
         (against ``tests/release_1.0_pins.csv``)
       * ``tests/check_array.py`` on the grade (two abutted grade instances
         flat, bus setup at SS and hold at FF)
       * ``tests/check_views.py`` (the grade's Liberty against its extraction)
