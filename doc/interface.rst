=====================
MORESCA-DPD interface
=====================

``moresca_dpd`` takes transmit samples on its south edge and drives the DAC on its
north edge. The observation bus passes through it from west to east, and software
reaches its registers and memories through an AXI4-Lite slave on the south edge.
The number formats, the basis order, the solver and the timing budgets are in
``doc/specification.rst``. K = 4 TAPS + 1 is the coefficient count.


Ports
=====

The module header lists the ports in this order: clocks and resets, transmit,
DAC, observation in, observation out, AXI (AW, W, B, AR, R), interrupt, scan.
Budgets are external delays, counted from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 11 22 30

   * - Port
     - Dir
     - Width
     - Clock
     - Edge, layer
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - south, M5
     - 0.889 ns, driven by BUFx4
   * - ``axi_clk``
     - in
     - 1
     -
     - south, M5
     - 1.778 ns, driven by BUFx4, edges aligned with ``clk``
   * - ``rst_n``, ``axi_rst_n``
     - in
     - 1
     - async
     - south, M5
     - asynchronous, active low
   * - ``tx_i``, ``tx_q``
     - in
     - 12
     - ``clk``
     - south, M5
     - input 400 ps
   * - ``tx_valid``
     - in
     - 1
     - ``clk``
     - south, M5
     - input 400 ps
   * - ``dac_i``, ``dac_q``
     - out
     - 12
     - ``clk``
     - north, M5
     - output 356 ps
   * - ``dac_valid``
     - out
     - 1
     - ``clk``
     - north, M5
     - output 356 ps
   * - ``obs_in_i``, ``obs_in_q``
     - in
     - 12
     - ``clk``
     - west, M4
     - input 578 ps
   * - ``obs_in_valid``, ``obs_in_sync``
     - in
     - 1
     - ``clk``
     - west, M4
     - input 578 ps
   * - ``obs_in_chain``
     - in
     - 3
     - ``clk``
     - west, M4
     - input 578 ps
   * - ``obs_out_i``, ``obs_out_q``
     - out
     - 12
     - ``clk``
     - east, M4, offsets of the west pins
     - output 578 ps
   * - ``obs_out_valid``, ``obs_out_sync``
     - out
     - 1
     - ``clk``
     - east, M4, offsets of the west pins
     - output 578 ps
   * - ``obs_out_chain``
     - out
     - 3
     - ``clk``
     - east, M4, offsets of the west pins
     - output 578 ps
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - south, M5
     - input 889 ps
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - south, M5
     - input 889 ps
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - south, M5
     - output 889 ps
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - south, M5
     - input 889 ps
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - south, M5
     - input 889 ps
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - south, M5
     - input 889 ps
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - south, M5
     - output 889 ps
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - south, M5
     - output 889 ps
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - south, M5
     - output 889 ps
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - south, M5
     - input 889 ps
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - south, M5
     - input 889 ps
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - south, M5
     - input 889 ps
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - south, M5
     - output 889 ps
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - south, M5
     - output 889 ps
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - south, M5
     - output 889 ps
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - south, M5
     - output 889 ps
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - south, M5
     - input 889 ps
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - south, M5
     - output 889 ps
   * - ``scan_en``
     - in
     - 1
     - test
     - south, M5
     - input 889 ps, held 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - chain clock
     - south, M5
     - input 889 ps, timed in ``shift``
   * - ``scan_out``
     - out
     - 8
     - chain clock
     - south, M5
     - output 889 ps in ``shift``, constant 0 in ``func``

Data ports are driven by BUFx2_ASAP7_75t_R and outputs see a load of 10 fF. In
``shift`` mode both clocks run at 10 ns and all ports keep 889 ps. The RTL ties
``scan_out`` to 0, and scan insertion drives it through a gate with ``scan_en``.


Transmit and DAC
----------------

A sample is taken at each rising ``clk`` edge. When ``tx_valid`` is low, or the
core is in reset, a zero sample is taken instead. The sample on ``tx_*`` in cycle
n (taken at the edge that ends cycle n) is on ``dac_*`` in cycle n + 12 for all
values of TAPS, and ``dac_valid`` is ``tx_valid`` delayed by the same 12 cycles.
``dac_valid`` is low while the core is in reset and for samples taken in reset.
``dac_i`` and ``dac_q`` carry the computed value in each cycle, whatever the
value of ``dac_valid``. There is no back-pressure.


Observation bus
---------------

``obs_out_*`` is ``obs_in_*`` registered once in 29 flops with no reset and no
enable. A sample on ``obs_in_*`` in cycle t is on ``obs_out_*`` in cycle t + 1.
Neither reset affects it, and ``obs_out_*`` is defined from the first ``clk`` edge
at which ``obs_in_*`` is defined.

From the registered copy the instance picks off the local samples (``obs_in_valid``
high and ``obs_in_chain`` equal to ``CHAIN``) for the capture, and the strobe
(``obs_in_sync``) for the swap. Both are gated by the core reset. The swap timing
referred to the pins is in the specification.


Interrupt
---------

``irq`` is a level, registered on ``axi_clk``. The core computes
(``update_done`` and ``IRQ_ENABLE[0]``) or (``update_error`` and
``IRQ_ENABLE[1]``) or (``clipped`` and ``IRQ_ENABLE[2]``) into a register at
every ``clk`` edge, and ``irq`` samples that register at every ``axi_clk`` edge.
A change of the flags or of ``IRQ_ENABLE`` at ``clk`` edge e reaches the register
at edge e + 1 and ``irq`` at the first ``axi_clk`` edge after that, that is at
``clk`` edge e + 2 or e + 3. The third term exists from revision 0x02 on. A core
reset clears the register along with the flags. ``irq`` is low while the AXI
domain is in reset and, after an AXI reset, follows the core flags again.


AXI4-Lite slave
===============

The slave has a 12-bit byte address and 32-bit data, with no PROT signals. It
carries one access at a time to the core-domain registers.

Handshake
  AWREADY and WREADY rise together, only when the bridge is idle, both AWVALID and
  WVALID are high and it sees neither reset active. A master that presents AW
  before W, or W before AW, waits until both are valid. ARREADY rises only when
  the bridge is idle, ARVALID is high, no complete write is offered (AWVALID and
  WVALID both high) and neither reset is active. The ready outputs come from
  registers. A transfer therefore completes at the ``axi_clk`` edge after the one
  at which the bridge saw the valids.

Write first
  When a complete write and a read are offered in the same cycle, the write is
  taken, and the read waits until the write response has been taken and the
  bridge is idle again. A write with only AWVALID or only WVALID high does not
  hold back a read.

Order and latency
  Accesses are carried out one at a time in the order they were accepted. A read
  after a write to the same address returns the written value. The time
  from the transfer to the response is not fixed. It is longer for a memory
  window read (SRAM latency) and for an access that meets a reset. Without a
  reset, BVALID or RVALID rises no later than the fourth ``axi_clk`` edge after
  the transfer.

Responses
  OKAY (00) for a completed access, SLVERR (10) for an access that is refused or
  cut by a core reset, DECERR (11) for an address with no register. RDATA is 0
  with SLVERR and with DECERR. BVALID and RVALID stay high until BREADY or RREADY.

Address bits [1:0] are ignored. Registers apply WSTRB per byte. A write to a
read-only field is ignored and answered OKAY, unless SLVERR is stated below. When
an address has no register and the access would also be refused, the answer is
DECERR and ``refused`` is not set.

Inside the block the bridge sets ``req`` with the access fields held, the core
acts once on the rising request and raises ``ack`` with the read data and the
response, the bridge drops ``req`` and presents BVALID or RVALID, and the core
drops ``ack`` when it sees ``req`` low. The bridge is idle again only when ``ack``
is low and the response has been taken.

The point at which a register access acts is fixed, although its response time
is not. Let t be the ``axi_clk`` edge at which the address transfer completes
(ARVALID and ARREADY high, or AWVALID, WVALID, AWREADY and WREADY high), and
count ``clk`` edges from the one that coincides with t. Cycle n is the ``clk``
cycle that ends at edge n. A register read with neither reset active returns the
registers as they stand between ``clk`` edges t + 2 and t + 3, and a register
write changes them at ``clk`` edge t + 3. For example, a W1C write whose transfer
completes at t clears a flag at edge t + 3 unless the block sets it at that same
edge. Window accesses read and write the SRAMs later, as described under
`Memory window`_.

An access is checked against the conditions that refuse it on the registers as
they stand between ``clk`` edges t + 1 and t + 2, one cycle before a read samples
them. An access whose transfer completes at the edge at which a read would first
show a capture, an update or an armed bank ended is therefore still refused. The
bridge carries one access at a time, so an access that follows a read showing
such an end is checked after it.


Registers
=========

All registers are in the core domain and reset with the core.

Revisions
---------

The revision field of ``ID`` tells software which register set it has.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Revision
     - Release
     - Changes
   * - 0x01
     - 1.0
     - first release. ``STATUS[9]`` and ``IRQ_ENABLE[2]`` read 0 and ignore writes.
   * - 0x02
     - 1.1
     - clipping monitor: ``STATUS[9]`` (``clipped``) and ``IRQ_ENABLE[2]``. Transmit
       latency, throughput, update cycles and every other behaviour are those of
       revision 0x01.

Release 1.1 is release 1.0 with a functional ECO on its routed database, so both
revisions have the same floorplan, pins and views apart from timing. The timing
of ``STATUS.swapped`` given here is that of release 2.1, and the integration
notes give that of the earlier releases (*MORESCA-DPD integration*, section Sync
strobe and arming).

.. list-table:: Address map
   :header-rows: 1
   :widths: 16 16 10 58

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - identification and size
   * - 0x004
     - ``CTRL``
     - WO
     - commands, reads 0
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - busy, valid, done and error flags
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - interrupt enables
   * - 0x010
     - ``CHAIN``
     - RW
     - chain number of this instance
   * - 0x014
     - ``OBS_DELAY``
     - RW
     - observation delay of a capture
   * - 0x018
     - ``SYNC_DELAY``
     - RW
     - delay from sync strobe to swap
   * - 0x01C
     - ``GAIN``
     - RW
     - normalization gain
   * - 0x020
     - ``LOADING``
     - RW
     - diagonal loading
   * - 0x024
     - ``MEM_PAGE``
     - RW
     - memory behind the window
   * - 0x100 + 4k
     - ``SHADOW[k]``
     - RW
     - shadow coefficient k, for k < K
   * - 0x200 + 4k
     - ``ACTIVE[k]``
     - RO
     - active coefficient k, for k < K
   * - 0x800 + 8a
     - ``MEM_LO[a]``
     - RW
     - bits [31:0] of word a (0 to 255) of the memory page
   * - 0x804 + 8a
     - ``MEM_HI[a]``
     - RW
     - bits [63:32] of word a, and a write of the whole word

All other addresses, including ``SHADOW[k]`` and ``ACTIVE[k]`` for k >= K, answer
DECERR. Bits not listed in the field tables read 0 and ignore writes.

ID (0x000)
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [31:16]
     - ``magic``
     - RO
     - 0x4D44
     - block identifier
   * - [15:8]
     - ``revision``
     - RO
     - 0x02
     - see `Revisions`_
   * - [7:4]
     - ``taps``
     - RO
     - TAPS
     -
   * - [3:0]
     - ``coefficients``
     - RO
     - K
     -

The whole word reads 0x4D440215, 0x4D440229 or 0x4D44023D at TAPS = 1, 2 or 3
(revision 0x02). Revision 0x01 read 0x4D440115, 0x4D440129 or 0x4D44013D.

CTRL (0x004)
------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [0]
     - ``CAPTURE``
     - WO
     - 0
     - start a capture
   * - [1]
     - ``UPDATE``
     - WO
     - 0
     - run the Gram pass and the solver
   * - [2]
     - ``ARM``
     - WO
     - 0
     - arm the swap
   * - [3]
     - ``DISARM``
     - WO
     - 0
     - cancel an armed swap or its countdown

A write acts only if WSTRB[0] is set, and otherwise it is ignored with OKAY. With
bits [3:0] all zero the write does nothing and answers OKAY. With more than one of
them set it is refused. The register reads 0. The commands and the conditions
that refuse them are listed under `Commands`_.

STATUS (0x008)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [0]
     - ``capture_busy``
     - RO
     - 0
     - a capture is running
   * - [1]
     - ``capture_valid``
     - RO
     - 0
     - the last capture completed with all samples valid
   * - [2]
     - ``update_busy``
     - RO
     - 0
     - an update (Gram pass or solver) is running
   * - [3]
     - ``update_done``
     - W1C
     - 0
     - an update completed and wrote the shadow set
   * - [4]
     - ``update_error``
     - W1C
     - 0
     - an update stopped on a pivot or solution error
   * - [5]
     - ``armed``
     - RO
     - 0
     - the bank is armed, countdown included
   * - [6]
     - ``swapped``
     - W1C
     - 0
     - a swap copied the shadow set into the active set
   * - [7]
     - ``refused``
     - W1C
     - 0
     - an access was refused
   * - [8]
     - ``capture_error``
     - W1C
     - 0
     - a capture completed with an invalid sample
   * - [9]
     - ``clipped``
     - W1C
     - 0
     - a valid DAC sample was saturated (revision 0x02)

W1C flags are cleared only by writing 1 or by a core reset. When the block sets a
flag in the same cycle as a write clears it, the flag stays set. A CAPTURE command
clears ``capture_valid``. The result flags of a capture (``capture_valid`` or
``capture_error``) and of an update (``update_done`` or ``update_error``) are set
no later than the cycle in which the busy bit falls. A read that shows a busy bit
low after a run therefore also shows its result.

``clipped`` is set by a clipped DAC sample. A sample is clipped when
``dac_valid`` is high with it and its rounded I or Q value lay outside -2048 to
2047, so that stage 10 saturated it. A sample with ``dac_valid`` low never sets
the flag, whatever its value. A clipped sample on the ``dac_*`` pins in clk cycle
m sets the flag at the clk edge that ends cycle m, so ``clipped`` reads 1 from
cycle m + 1 on, exactly one cycle after the sample. A core reset clears the flag,
also at an edge where a clipped sample would set it. Sustained clipping means that
the drive level or the coefficient set is wrong, and firmware is expected to back
off.

IRQ_ENABLE (0x00C)
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [0]
     - ``done``
     - RW
     - 0
     - ``irq`` on ``update_done``
   * - [1]
     - ``error``
     - RW
     - 0
     - ``irq`` on ``update_error``
   * - [2]
     - ``clipped``
     - RW
     - 0
     - ``irq`` on ``clipped`` (revision 0x02)

CHAIN (0x010)
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [2:0]
     - ``chain``
     - RW
     - 0
     - observation samples with ``obs_in_chain`` equal to this belong to this instance

A write is refused while a capture runs.

OBS_DELAY (0x014)
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [7:0]
     - ``delay``
     - RW
     - 0
     - cycles from DAC sample k to observation sample k at the pins

A write is refused while a capture runs.

SYNC_DELAY (0x018)
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [7:0]
     - ``delay``
     - RW
     - 0
     - swap countdown in ``clk`` cycles, the value held after ``clk`` edge s for
       a strobe on the pins in cycle s

A write is not refused. A write during a countdown affects the next one.

GAIN (0x01C)
------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [15:0]
     - ``re``
     - RW
     - 0x4000
     - real part, Q2.14
   * - [31:16]
     - ``im``
     - RW
     - 0x0000
     - imaginary part, Q2.14

The reset value 0x00004000 is a gain of 1.0. For a loop gain of 0.8 the
normalization gain is 1.25, written as 0x00005000. A write is refused while an
update runs.

LOADING (0x020)
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [31:0]
     - ``loading``
     - RW
     - 0
     - FP32 value added to each diagonal entry of R, in the units of R

A write is refused while an update runs.

MEM_PAGE (0x024)
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [2:0]
     - ``page``
     - RW
     - 0
     - 0 and 1 DAC SRAM 0 and 1, 2 and 3 observation SRAM 0 and 1, 4 Gram SRAM,
       5 to 7 none

SHADOW[k] (0x100 + 4k)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [15:0]
     - ``re``
     - RW
     - 0x4000 for k = 0, else 0
     - real part, Q2.14
   * - [31:16]
     - ``im``
     - RW
     - 0
     - imaginary part, Q2.14

A write is refused while an update runs or the bank is armed.

ACTIVE[k] (0x200 + 4k)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [15:0]
     - ``re``
     - RO
     - 0x4000 for k = 0, else 0
     - real part, Q2.14
   * - [31:16]
     - ``im``
     - RO
     - 0
     - imaginary part, Q2.14

MEM_LO[a] (0x800 + 8a) and MEM_HI[a] (0x804 + 8a)
--------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [31:0]
     - ``low``
     - RW
     - none
     - MEM_LO: bits [31:0] of word a of the page
   * - [31:0]
     - ``high``
     - RW
     - none
     - MEM_HI: bits [63:32] of word a of the page

The window is described below.


Memory window
=============

``MEM_PAGE`` selects the memory behind the window, and ``MEM_LO[a]`` and
``MEM_HI[a]`` reach word a of it. A read of either reads the SRAM word and returns
its half. A write of ``MEM_LO`` only stores its data in a holding register. A write
of ``MEM_HI[a]`` writes the whole word a as {this data, held MEM_LO data}. The
holding register is shared by all pages and addresses, has no reset value and
keeps the data of the last ``MEM_LO`` write answered OKAY. Software therefore writes
``MEM_LO`` first. For example, to write 0x0000_0123_0000_0456 to word 5 of the
Gram page, write 4 to ``MEM_PAGE``, 0x00000456 to 0x828 and then 0x00000123 to
0x82C.

On a capture page p (0 to 3), word a is stream word w = (p & 1) * 256 + a of the
DAC stream (pages 0 and 1) or of the observation stream (pages 2 and 3). A read
of ``MEM_LO`` returns sample 2w as {8'b0, Q[11:0], I[11:0]} and ``MEM_HI`` sample
2w + 1 in the same form, as a capture stored them. The Gram engine uses bits
[23:0] and [55:32] only, and the other bits of a window write have no effect on
an update. Since an update needs only ``capture_valid``, software can overwrite
the samples of a valid capture through the window before an UPDATE.

On the Gram page (4) words 0 to 127 are reached, with the address map of the
specification. Words 128 to 255 of the Gram page and all words of pages 5 to 7
answer DECERR. An update writes no Gram word other than those of the map and
words 112 to 110 + K, where the solver keeps its temporaries. SRAM contents are
not reset, and words that no update has written read whatever they hold.

A window access to a capture page is refused while a capture or an update runs.
A window access to the Gram page is refused while an update runs. A window write
with WSTRB other than 4'b1111 is refused.


Commands
========

A command is one bit set in a write to ``CTRL``.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Command
     - Effect when accepted
     - Refused while
   * - CAPTURE
     - clears ``capture_valid``, sets ``capture_busy`` and starts a capture
     - a capture runs, or an update runs
   * - UPDATE
     - sets ``update_busy`` and runs the Gram pass and the solver
     - an update runs, a capture runs, the bank is armed, or ``capture_valid`` is 0
   * - ARM
     - arms the bank. If it is already armed, nothing changes and the answer is OKAY.
     - an update runs
   * - DISARM
     - clears ``armed`` and stops a countdown. If the bank is not armed, nothing changes.
     - not refused

A refused command or access does nothing, sets ``STATUS.refused`` and is answered
with SLVERR. This covers refused commands, refused register writes and refused
window reads and writes.


Where requests meet
===================

The table gives the outcome wherever two requests can reach one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Complete write and read offered in the same ``axi_clk`` cycle
     - the write goes first, then the read
   * - Two AXI accesses
     - they do not overlap, because the bridge carries one access at a time
   * - AXI write of ``CHAIN`` or ``OBS_DELAY`` during a capture
     - refused, the capture keeps its settings
   * - AXI window access to a capture page during a capture or an update
     - refused. The capture SRAMs have one port, which the capture unit or the
       Gram pass holds, and the rule covers the whole update, solver phase
       included, so that software sees one simple condition.
   * - AXI window access to the Gram page during an update
     - refused, because the Gram engine or the solver owns the Gram SRAM
   * - AXI window access to the Gram page during a capture
     - carried out, the Gram SRAM is idle
   * - AXI write of ``GAIN`` or ``LOADING`` during an update
     - refused, the update uses the values it started with
   * - AXI write of ``SHADOW[k]`` and the solver writing the shadow set
     - cannot meet. The solver writes only while an update runs, and AXI shadow
       writes are refused then.
   * - AXI write of ``SHADOW[k]`` while armed or counting down
     - refused, the swap copies the set that was armed
   * - AXI read of ``SHADOW[k]`` during an update
     - carried out. Each word reads either its old or its new value, and the whole
       set is the new one once ``update_done`` is set.
   * - AXI read of ``ACTIVE[k]`` at a swap
     - the copy takes one cycle, and each word reads either the old or the new set.
       Words read in separate accesses around a swap can come from different sets,
       which ``STATUS.swapped`` shows.
   * - UPDATE and ARM
     - cannot run together. UPDATE is refused while armed, ARM is refused while an
       update runs.
   * - CAPTURE while armed or counting down
     - accepted. If the swap falls inside the window, the capture records the
       output of both sets.
   * - DISARM near the end of a countdown
     - a DISARM whose transfer completes at t cancels a copy due at ``clk`` edge
       t + 4 or later (active set unchanged). A copy at an earlier edge stands
       (``swapped`` set, active set copied). ``armed`` is clear in both cases, and
       from the edge at which it clears ``swapped`` shows which one happened.
   * - ARM near a sync strobe
     - an ARM whose transfer completes at t uses a strobe on the pins in cycle
       t + 4 or later and ignores an earlier one
   * - Sync strobe during a countdown
     - ignored
   * - Write of ``SYNC_DELAY`` near a strobe or during a countdown
     - the countdown takes the value that ``SYNC_DELAY`` holds after ``clk`` edge
       s, for a strobe on the pins in cycle s. A write during a countdown
       affects the next one.
   * - Command or window access as a capture or an update ends
     - refused while the run counts as busy. The cycle in which ``done`` is
       pulsed still counts as busy, so an access is accepted only if the busy bit
       in ``STATUS`` has fallen by ``clk`` edge t + 1.
   * - W1C write of ``STATUS`` in the cycle that the block sets the same flag
     - the flag stays set
   * - Core reset while an access is pending
     - the bridge answers SLVERR with RDATA 0. The access may or may not have
       been carried out before the reset, and the reset clears its register
       effects in any case. Only a window write to an SRAM can leave a trace.
       An access counts as pending from the ``axi_clk`` edge at which the bridge
       raises ``req`` until the edge at which it presents BVALID or RVALID. An
       access already answered is not affected, although a later core reset
       clears what it wrote. A core reset can be as short as one ``clk`` cycle
       when it is synchronous to ``clk``, and it can then fall between two
       ``axi_clk`` edges, so the bridge may not see it.
       The core then marks a request still raised after the reset as cut,
       answers it with SLVERR and does not execute it again.
   * - AXI reset while an access is pending
     - the access is carried out once or not at all, and it is not replayed.
       The response is lost with the reset.
   * - Access in the first cycle after a reset
     - the bridge holds its ready outputs low until it sees both resets inactive,
       then accepts the access as usual


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Port
     - During reset
     - First transfer after release
   * - ``tx_*``, ``dac_*``
     - core reset: samples dropped, ``dac_valid`` low
     - ``rst_n`` first sampled high at ``clk`` edge k: the sample at edge k + 2 is
       the first one taken, and ``dac_valid`` is first high in the cycle that ends
       at edge k + 14
   * - ``obs_out_*``
     - not affected by either reset
     - always passes ``obs_in_*``
   * - AXI after an AXI reset
     - no ready, no response, ``irq`` low
     - ``axi_rst_n`` first sampled high at ``axi_clk`` edge j: first transfer at
       edge j + 3 at the earliest
   * - AXI after a core reset
     - no ready, a pending access answered SLVERR
     - ``rst_n`` first sampled high at ``clk`` edge k: first transfer at the second
       ``axi_clk`` edge after ``clk`` edge k + 1 at the earliest

Each pin passes a two-flop synchronizer, so a reset pulse that no clock edge
samples cleanly is lost. ``rst_n`` alone is held low for at least two ``clk``
cycles, or one when it changes synchronously to ``clk``. ``axi_rst_n`` alone is
held low for at least four ``axi_clk`` cycles, or three when it changes
synchronously to ``axi_clk``. Each domain is in reset from the second edge of its
clock after its pin is first sampled low, and the column "During reset" holds
from that edge.

A clean start needs both resets low for at least 16 ``clk`` cycles with both
clocks running. After that ``dac_i`` and ``dac_q`` are 0 until the first valid
sample arrives, and the coefficient sets hold the identity set.


Integration rules
=================

The block is signed off on its own, so a few conditions at the chip level are
not visible to its timing and have to be met by the integrator.

Clock pin offset
----------------

``clk`` and ``axi_clk`` come from one source, and registers of the two domains
exchange data inside the block (the AXI bridge and the registers). The chip must
deliver the two rising edges that coincide to the two pins within 25 ps of each
other, in either direction, at every corner. The block's constraints add this
offset to the uncertainty of every path between the two clocks (52 ps for setup
and 33 ps for hold, against 27 and 8 inside one clock), so an offset within the
limit is already covered by the block's sign-off. Chip-level timing does not
see these internal paths, because the timing views hold only port arcs, so the
offset must be checked at the chip as a constraint of its own: the latency of
``axi_clk`` at each instance's pin, minus that of ``clk``, must lie within
plus or minus 25 ps.

Sync strobe and arming
----------------------

Each instance swaps on the first strobe it sees after it is armed, and the eight
instances are armed by eight separate AXI writes. A strobe that arrives while
only some of them are armed splits the row between two coefficient sets. The
strobe source must therefore hold the strobe off from the first ARM command of
a round until every instance of the row reports ``armed`` in STATUS, and only
then send one strobe. A free-running periodic strobe must not be connected unless it
is gated this way. The SYNC_DELAY values align one strobe across the row and
cannot repair a split round.
