Register block and resets
=========================

The register block (``nbt_register_block``) is the AXI4-Lite slave of the top.
It runs on ``axi_clk``, holds the AXI-side registers of the register map
itself, and passes every access to a core-side register to the core through a
toggle handshake (``nbt_request_handshake``). The reset control
(``nbt_reset_control``) holds every reset synchronizer of the top. Both
modules are instantiated once in ``nbt_top``.

Accesses
--------

The port serves one access at a time. An access is in service from its address
handshake until its response handshake. While no access is in service, the
block looks at ``s_axi_arvalid`` and ``s_axi_awvalid``, decodes the address on
the bus and raises ``s_axi_arready`` or ``s_axi_awready`` for one cycle in the
next cycle. The ready signals are registered, so an address is accepted at the
earliest one cycle after its valid rises. When a read and a write are both
presented, they are served alternately. An address of a core-side register is
not accepted while STATUS.CORE_READY is clear or a core reset is in progress.
An access to an AXI-side register or to an unmapped address is accepted
meanwhile.

Write data is accepted on its own channel whenever no write data is held, in
either order with its address. Write data is held from its acceptance until
the response of its write is taken. A write is executed once both are held. An
AXI-side access is answered in the cycle after it is executed, so ``RVALID``
or ``BVALID`` rises three cycles after the valid signals when the master
presents them together.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - Read or write of an address that is not in the register map
     - DECERR
     - read data zero, no effect
   * - Read of an AXI-side register
     - OKAY
     - unused bits read as zero
   * - Write of ID or STATUS
     - SLVERR
     - no effect
   * - Write of an AXI-side read-write register
     - OKAY
     - bytes with their strobe set are written
   * - Write of a core-side read-only register or history entry
     - SLVERR
     - no request to the core
   * - Write of a core-side register without all four strobes
     - SLVERR
     - no request to the core
   * - Any other core-side access
     - as the core answers
     - request to the core
   * - Core-side access cancelled by a core reset
     - SLVERR
     - read data zero

Address bits 1 and 0 are ignored, and the core receives the word address with
both bits zero. Note that every address of a core-side register waits for
CORE_READY, including those that are then answered SLVERR.

Configuration outputs
---------------------

The configuration registers are flops on ``axi_clk`` that the core reads
directly. They are cleared through their data inputs by ``axi_reset_sync_n``.

.. list-table::
   :header-rows: 1

   * - Output
     - Width
     - Register
   * - ``tone_enable``
     - 16
     - TONE_ENABLE
   * - ``notch_enable``
     - 16
     - NOTCH_ENABLE
   * - ``loop_gain``
     - 32
     - LOOP_GAIN as read, with zeros outside the four gain fields
   * - ``lock_threshold``
     - 20
     - LOCK_THRESHOLD
   * - ``history_tone``
     - 4
     - HISTORY_TONE
   * - ``step_shift``
     - 64
     - STEP_SHIFT_HIGH and STEP_SHIFT_LOW, tone t in bits 4t+3 to 4t
   * - ``nominal_frequency``
     - 512
     - NOMINAL_FREQUENCY, tone t in bits 32t+31 to 32t

The registers form two banks, the control registers from TONE_ENABLE to
STEP_SHIFT_HIGH and the 16 nominal frequencies. Each bank has its own
``nbt_clock_gate``, which is open in the cycle in which a write to the bank is
executed and while ``axi_reset_sync_n`` is asserted.

Handshake between the domains
-----------------------------

A core-side access is issued by toggling ``request_toggle`` and loading the
request registers (write flag, address, write data) at the same ``axi_clk``
edge. On the core side, ``request_seen`` follows the toggle. A difference
between them raises ``core_request_valid`` for one core cycle, with the
request copied into core registers, and marks the request open. The core
answers with one ``core_response_valid`` pulse. Its data is stored in
``answer_word`` and ``answer_toggle`` is flipped at the same core edge. The
AXI side compares ``answer_toggle`` with its own ``answer_seen`` and answers
the master at the next ``axi_clk`` edge.

The two clocks are related, so every register of one domain that the other
domain reads is captured directly on a timed path of one core period. A
request is never issued while another one is open, and the core side takes
no new request until the open one is answered.

.. list-table::
   :header-rows: 1

   * - Step of a core-side access
     - Cycles
   * - ``ARVALID`` (or ``AWVALID`` and ``WVALID``) to the ``axi_clk`` edge that
       issues the request
     - 3 ``axi_clk``
   * - Issue to ``core_request_valid``
     - 1 ``core_clk``
   * - ``core_request_valid`` to ``core_response_valid``
     - set by the core, at least 1 ``core_clk``
   * - ``core_response_valid`` to ``RVALID`` or ``BVALID``
     - 2 or 3 ``core_clk``, depending on the phase of ``axi_clk``

A core that answers two core cycles after its request therefore gives
``RVALID`` six ``axi_clk`` cycles after ``ARVALID``.

Resets
------

``nbt_reset_control`` makes six resets from the two reset pins. Every one of
them comes from an ``nbt_reset_sync`` instance, which is two flops in series.
The asynchronous variant has both flops reset by the raw input. The
synchronous-assertion variant has flops without reset, so its output falls
and rises only on a clock edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Input
     - Clock
     - Assertion
     - Clears
   * - ``core_reset_n``
     - ``core_rst_n``
     - ``core_clk``
     - asynchronous
     - every other core register and the coil groups (``rst_n``)
   * - ``core_reset_sync_n``
     - ``core_rst_n``
     - ``core_clk``
     - synchronous
     - core registers that the AXI domain reads, such as ``core_ready`` and
       ``core_running``, which it loads from, the core-side request copy and
       open-request flags of the handshake, the response registers and every
       register that a response is loaded from
   * - ``axi_reset_n``
     - ``axi_rst_n``
     - ``axi_clk``
     - asynchronous
     - the port's ready and response registers, the ready registers also
       loaded with 0 while ``axi_reset_sync_n`` is low
   * - ``axi_reset_sync_n``
     - ``axi_reset_n``
     - ``axi_clk``
     - synchronous
     - the configuration registers through their data inputs, and the record
       of the access in service, the write data and the record's copies of the
       ready registers at their asynchronous clear, because the request
       registers and the configuration registers load from them. The AXI
       domain's copy of CORE_READY (``core_ready_seen``) is cleared with the
       record
   * - ``axi_handshake_reset_n``
     - ``core_rst_n`` and ``axi_rst_n``
     - ``axi_clk``
     - synchronous
     - the request registers and ``answer_seen``
   * - ``core_handshake_reset_n``
     - ``axi_handshake_reset_n``
     - ``core_clk``
     - synchronous
     - ``request_seen``, ``answer_toggle`` and ``answer_word``

``axi_reset_sync_n`` follows ``axi_reset_n`` rather than the pin, so it falls
two ``axi_clk`` edges after the pin, as the pin's own synchronizer would, and
rises exactly two edges after ``axi_reset_n``. Two synchronizers of one pin
can leave reset one edge apart in either order, and the ready registers and
their copies in the record must leave reset on the same edge: the ready
registers load 0 until ``axi_reset_sync_n`` is high, and from then on both
load the same grant. The two synchronizers of ``core_rst_n`` both take the pin
and can leave reset one ``core_clk`` edge apart in either order. The order is
free there, because nothing that either reset clears acts before the sweep
has ended, 256 cycles later: the stream ports and every core-side register
access wait for it.

Either reset pin clears the handshake registers of both sides, each side
through its own synchronizer, so the toggles are equal when both sides are
released. The core side is driven from the AXI side's handshake reset rather
than from the pins. It is then asserted no earlier than the AXI side, which
stops looking at ``answer_toggle`` at once, and released after it. A
cleared ``answer_toggle`` is therefore never taken for an answer, and a
cleared ``request_toggle`` is never taken for a request.

A core reset cancels a core-side access that has been accepted. The AXI side
answers SLVERR as soon as ``axi_handshake_reset_n`` is asserted while the
access waits for the core, and an access that was accepted but not yet issued
is marked cancelled and answered SLVERR when it is executed. The record of the
access in service is cleared only by the AXI reset, so every accepted access
gets exactly one response. Within three ``axi_clk`` cycles after ``core_rst_n``
falls, STATUS.CORE_READY reads 0 and no core-side address is accepted, and an
access accepted before then is cancelled in the same way.

An AXI reset alone clears the port, which drops the access in service without
a response, and the configuration, which disables every tone. The core keeps
running. The ready and response registers clear when ``axi_rst_n`` falls, and
the access record, the write data and copies of the three ready registers,
which the record follows, two ``axi_clk`` edges later with
``axi_reset_sync_n``. Every change of the request registers and the banks is
then launched by a clock edge, and none of their inputs sees the pin's clear.
In those two cycles an access that the master presents can still be taken by
the record and issued, so a core-side write can take effect unanswered. A request that the core had already taken is still answered by the
core. Because the handshake reset came while the request was open, that
answer is discarded on the core side, and the next request is taken after
it. When the pin rises, ``axi_reset_n`` leaves reset at the second
``axi_clk`` edge after it, or the third if the first sample is lost, and
``axi_reset_sync_n`` two edges later. The ready registers load 0 until then.
``core_ready_seen`` loads CORE_READY again at the first edge after that reset
ends, which is also the first edge at which the ready registers can load a
grant, so a core-side grant comes one edge after an AXI-side one. The edges at
which a held access is taken are given in the interface, section Ordering and
collisions, row AXI reset.

In test mode every synchronizer is bypassed and its output equals its raw
input, so the reset pins control every reset directly and no scan flop drives
a reset during shift.

Minimum reset length
--------------------

The longest chain is that of a core reset. The pin must be seen by the AXI
handshake synchronizer, which takes up to one ``axi_clk`` cycle to sample it
and one more if the first sample is lost to metastability. Its second stage
adds one cycle, and the core handshake synchronizer adds two ``core_clk``
cycles, so ``core_handshake_reset_n`` is asserted at most four ``axi_clk``
cycles after the pin. It must be asserted before ``core_reset_n`` is
released, or a request issued before the reset could reach a core that has
just left reset. ``core_reset_n`` is released no earlier than one
``core_clk`` cycle after the pin rises. The core reset must therefore last at
least 3.5 ``axi_clk`` cycles.

An AXI reset must be sampled cleanly by ``axi_reset_sync_n`` at least once,
which takes two ``axi_clk`` cycles if the first sample is lost. The handshake
then follows as for a core reset, and it needs no further margin because the
AXI side is reset at once.

.. list-table::
   :header-rows: 1

   * - Reset
     - Needed
     - Minimum length
   * - ``core_rst_n``
     - 3.5 ``axi_clk`` cycles
     - 4 ``axi_clk`` cycles (57.2 ns)
   * - ``axi_rst_n``
     - 2 ``axi_clk`` cycles
     - 4 ``axi_clk`` cycles (57.2 ns)

Requirements on the core
------------------------

The core must answer every ``core_request_valid`` with exactly one
``core_response_valid`` pulse, read data or zero for a write. An assertion in
``nbt_request_handshake`` checks that no answer arrives without an open
request. ``core_ready`` must be a register that ``core_reset_sync_n`` clears
through its data input. ``core_response_valid`` and ``core_response_data``
should come from registers that the core reset does not change
asynchronously, because the answer registers that capture them are read by
the AXI domain. An answer that coincides with the assertion of a core reset
can otherwise leave ``answer_toggle`` or ``answer_word`` metastable for up to
one core cycle before the AXI domain samples them. The top's core clears the
registers that its response registers are loaded from in the same way, so a
register whose inputs a core reset can disturb is two core register stages
ahead of the AXI domain.
