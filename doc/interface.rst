Yellowlegs-NBT interface
========================

The block has two AXI4-Stream ports on ``core_clk``, one for samples in and one
for residuals out, and an AXI4-Lite register port on ``axi_clk``. The coil
group (``nbt_coil_group``) is a hardened partition whose ports are also listed
here, because the coil group's own testbench is written from them.

Top ports
---------

Port delays count from the mean clock arrival at the registers. Every port is
driven by ``sg13g2_buf_4`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget in / out (ns)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 128, 1, 1
     - ``core_clk``
     - west
     - 2.9
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - west
     - 2.9
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 128, 1, 1
     - ``core_clk``
     - east
     - 3.6
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - east
     - 3.6
   * - ``s_axi_awaddr``, ``s_axi_awprot``, ``s_axi_awvalid``
     - in
     - 16, 3, 1
     - ``axi_clk``
     - south
     - 6.4
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - south
     - 6.4
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``
     - in
     - 32, 4, 1
     - ``axi_clk``
     - south
     - 6.4
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - south
     - 6.4
   * - ``s_axi_bresp``, ``s_axi_bvalid``
     - out
     - 2, 1
     - ``axi_clk``
     - south
     - 6.4
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - south
     - 6.4
   * - ``s_axi_araddr``, ``s_axi_arprot``, ``s_axi_arvalid``
     - in
     - 16, 3, 1
     - ``axi_clk``
     - south
     - 6.4
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - south
     - 6.4
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``
     - out
     - 32, 2, 1
     - ``axi_clk``
     - south
     - 6.4
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - south
     - 6.4
   * - ``core_clk``, ``axi_clk``
     - in
     - 1, 1
     -
     - south, ``core_clk`` at the southwest corner
     -
   * - ``core_rst_n``, ``axi_rst_n``
     - in
     - 1, 1
     - asynchronous assertion
     - south
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - south
     - 10 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13, 13
     -
     - south
     - 10 in ``shift``

``s_axi_awprot`` and ``s_axi_arprot`` are accepted and ignored. In the RTL
``scan_out`` is driven low, and the chains are stitched during layout.

Sample and residual streams
---------------------------

The streams follow AXI4-Stream. A frame is four beats, coil group 0 first.
Within a beat, coil 4b+k occupies ``tdata[32k+31:32k]``, with I in bits
``32k+15:32k`` and Q in bits ``32k+31:32k+16``, both Q1.15. A residual beat
has the same layout and carries the ``tlast`` of its sample beat.

.. list-table::
   :header-rows: 1

   * - Situation
     - Outcome
   * - First beat of a frame while the running update is before slot 12
     - ``s_axis_tready`` stays low until slot 12
   * - First beat while more than four beats are held inside the block
     - ``s_axis_tready`` stays low until at most four are held
   * - First beat after a short frame
     - ``s_axis_tready`` stays low until every earlier residual has been
       produced
   * - ``tlast`` on beat 0, 1 or 2
     - short frame: notched with the current prediction, no update, next
       beat goes to coil group 0, SHORT_FRAME set
   * - No ``tlast`` on beat 3
     - frame updated as normal, next beat goes to coil group 0,
       MISSING_LAST set
   * - ``m_axis_tready`` held low
     - residuals held in order, at most eight beats inside the block, no
       beat lost, ``tdata`` and ``tlast`` stable while ``tvalid`` is high
   * - Core in reset or initialization sweep
     - ``s_axis_tready`` and ``m_axis_tvalid`` low; beats in flight when the
       reset is asserted are dropped

The latency from sample to residual is at most 80 cycles with
``m_axis_tready`` high. The block sustains one frame every 64 cycles.

Register map
------------

All registers are 32 bits wide on word addresses. AXI-side registers are
answered directly. Core-side registers are reached through a toggle handshake
and are not accepted until STATUS.CORE_READY is set. Reset values are zero
unless the table says otherwise. Undefined bits read as zero, and address
bits 1 and 0 are ignored. Writes honour ``s_axi_wstrb`` on AXI-side
registers. A write to a core-side register must have all four strobes set, or
it is answered SLVERR and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Side
     - Fields
   * - 0x0000
     - ID
     - RO
     - AXI
     - bits 31:8 block code 0x4E4254, bits 7:4 metal revision, bits 3:0
       base-layer revision
   * - 0x0004
     - STATUS
     - RO
     - AXI
     - bit 0 CORE_READY
   * - 0x0008
     - TONE_ENABLE
     - RW
     - AXI
     - bits 15:0, one per tone
   * - 0x000C
     - NOTCH_ENABLE
     - RW
     - AXI
     - bits 15:0, one per tone
   * - 0x0010
     - LOOP_GAIN
     - RW
     - AXI
     - Kp 4:0, Ki 12:8, Kf 20:16, Kr 28:24 (shift g, 0 turns the term off)
   * - 0x0014
     - LOCK_THRESHOLD
     - RW
     - AXI
     - bits 19:0, compared with the tone's summed magnitude
   * - 0x0018
     - HISTORY_TONE
     - RW
     - AXI
     - bits 3:0, tone captured into the frequency history
   * - 0x0020
     - STEP_SHIFT_LOW
     - RW
     - AXI
     - step shift k of tone t (0 to 7) in bits 4t+3:4t
   * - 0x0024
     - STEP_SHIFT_HIGH
     - RW
     - AXI
     - step shift k of tone t (8 to 15) in bits 4(t-8)+3:4(t-8)
   * - 0x0080 + 4t
     - NOMINAL_FREQUENCY[t]
     - RW
     - AXI
     - w loaded by the initialization sweep
   * - 0x1000 + 4t
     - PHASE[t]
     - RW
     - core
     - theta of tone t
   * - 0x1040 + 4t
     - FREQUENCY[t]
     - RW
     - core
     - w of tone t
   * - 0x1080 + 4t
     - DRIFT[t]
     - RW
     - core
     - rho of tone t
   * - 0x10C0 + 4t
     - LAST_ERROR[t]
     - RW
     - core
     - eps_last of tone t, sign-extended
   * - 0x1100
     - FREQUENCY_HISTORY_POINTER
     - RO
     - core
     - bits 7:0, next entry to be written
   * - 0x1104
     - FRAME_COUNT
     - RO
     - core
     - updates started since the core reset
   * - 0x1108
     - FRAME_STATUS
     - RW1C
     - core
     - bit 0 SHORT_FRAME, bit 1 MISSING_LAST
   * - 0x2000 + 8i
     - FREQUENCY_HISTORY[i], frequency
     - RO
     - core
     - w' of the loop for the history tone in entry i, also when a held
       register write replaces it in the RAM
   * - 0x2004 + 8i
     - FREQUENCY_HISTORY[i], error
     - RO
     - core
     - eps of that update, sign-extended
   * - 0x4000 + 0x1000 g + 8i
     - AMPLITUDE_HISTORY[g][i], real
     - RO
     - coil group g
     - ``A'`` real part of entry i
   * - 0x4004 + 0x1000 g + 8i
     - AMPLITUDE_HISTORY[g][i], imaginary
     - RO
     - coil group g
     - ``A'`` imaginary part of entry i
   * - 0x4800 + 0x1000 g
     - AMPLITUDE_HISTORY_TONE[g]
     - RW
     - coil group g
     - bits 3:0, tone captured into the group's amplitude history, used
       from the next update that starts
   * - 0x4804 + 0x1000 g
     - AMPLITUDE_HISTORY_POINTER[g]
     - RO
     - coil group g
     - bits 7:0, next entry to be written
   * - 0x4808 + 0x1000 g
     - AMPLITUDE_HISTORY_CONTROL[g]
     - RW
     - coil group g
     - bit 0 FREEZE, no capture by an update that starts after it is set

Any other address is answered DECERR, with read data zero. A write to a
read-only register is answered SLVERR and has no effect. A core-side access
that a core reset cancels after it was accepted is answered SLVERR.

Each new base layout of either grade takes the next base-layer revision, and
its metal revision is 0. The metal revision is counted up by each revision
that changes metal layers only. Software tells the grades apart by bits 3:0
alone, since a metal revision changes bits 7:4 only: odd base-layer
revisions are the 140 MHz grade, even ones grade g160. The register map and
every other register are the same in every layout. Base-layer revisions 3 and
later hold the repaired stream release, and 5 and later the AXI reset
release of section Ordering and collisions.

.. list-table::
   :header-rows: 1

   * - Layout
     - Core clock
     - ID
   * - 140 MHz grade, base layout
     - 140 MHz
     - 0x4E42_5401
   * - 140 MHz grade, ECO 2
     - 140 MHz
     - 0x4E42_5411
   * - Grade g160, base layout
     - 160 MHz
     - 0x4E42_5402
   * - 140 MHz grade, strip-8
     - 140 MHz
     - 0x4E42_5403
   * - Grade g160, strip-8
     - 160 MHz
     - 0x4E42_5404
   * - 140 MHz grade, strip-9
     - 140 MHz
     - 0x4E42_5405
   * - Grade g160, strip-9
     - 160 MHz
     - 0x4E42_5406

The amplitude history of a coil group receives four entries per update of its
tone (coils 0 to 3 in order), at the pointer, which then advances by four. The
frequency history receives one entry per update of its tone. Only enabled
tones are captured. Entries that were never captured read as zero, because the
initialization sweep clears them.

Ordering and collisions
-----------------------

The port handles one access at a time. When a read and a write are both
presented, the order between them is free. A write is answered once its
address and data have both been accepted, in either order.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Register write to PHASE, FREQUENCY, DRIFT or LAST_ERROR of tone t and
       the loop's update of tone t
     - Written in place of the loop's result for that word if it arrives
       between the loop's read in cycle R + 4t + 13 and its write-back in
       cycle R + 4t + 18, with R the release of the update, 12 cycles before
       ``s_axis_tready`` rises after the frame's last beat, and answered after
       the write-back. Otherwise written at once, and before the read it is
       the loop's starting word. The written value is what the RAM holds
       afterwards.
   * - Register write to a loop word while no frame runs or the tone is
       disabled
     - written at once and answered
   * - Register write to PHASE or FREQUENCY of tone t and the phasor reads of
       the update of frame n
     - The update shows the write in its phasors if the write is executed
       before the update reads theta and w of the tone. Tones 5 to 15 are read
       4t - 20 cycles after the update's release, and tones 0 to 4 are read
       4t + 44 cycles after the previous update's release, also when the
       update then waits for its frame. A write executed later is first shown
       by the update of frame n+1, since the loop step of frame n starts from
       the written word (first row). No register write delays a release.
   * - The same, in port events. The release of the update of frame n comes
       12 ``core_clk`` cycles before ``s_axis_tready`` rises after the frame's
       last beat (with ``m_axis_tready`` high)
     - With frames back to back, the update of frame n shows the write when
       ``BVALID`` rises 29 - 4t or more cycles before that rise, and the update
       of frame n+1 is the first when it rises 24 - 4t or fewer cycles before
       it (a negative count is a rise after it). While the source pauses, tones
       0 to 4 are shown by the update of frame n when ``BVALID`` rises at most
       4t + 34 cycles after the ``s_axis_tready`` rise that follows frame n-1's
       last beat, and first by the update of frame n+1 from 4t + 38 cycles. In
       the cycles between, the core edge of the AXI cycle that takes the
       request decides
   * - Register read and the loop's write of the same word
     - the read waits one cycle and returns the new value
   * - Register read of a history and a history capture
     - the capture goes first, the read takes the next free cycle and returns
       the RAM's contents after the capture
   * - Core-side access before CORE_READY
     - not accepted until CORE_READY is set
   * - Core reset while a core-side access is accepted
     - answered SLVERR, or OKAY if the answer left before the reset reached
       the register path, which takes two ``core_clk`` cycles. An OKAY read
       returns the value that the register held when the reset was asserted
   * - AXI reset
     - no response for accesses in progress, the port is idle afterwards. A
       core-side write accepted before ``axi_rst_n`` falls, or presented in
       the two ``axi_clk`` cycles after, can still take effect. After
       ``axi_rst_n`` rises, ``ARREADY``, ``AWREADY`` and ``WREADY`` stay low
       until the fifth rising edge of ``axi_clk``, or the sixth when the rise
       falls inside the setup window of the first, so an access held from
       the first edge is taken at the sixth or seventh edge, a core-side
       access at the seventh or eighth, because the AXI reset also clears
       the AXI domain's copy of CORE_READY, and each is answered once
   * - Configuration write during an update
     - used from the next update, which samples the configuration at its
       start

Coil group ports
----------------

Every port is on ``core_clk`` and on the south edge. Every input and output
but ``rst_n`` and the test ports is registered at the pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - reset, asserted asynchronously, released synchronously by the top
   * - ``sample_valid``, ``sample_data``
     - in
     - 1, 128
     - one beat for this group, one cycle
   * - ``residual_valid``, ``residual_data``
     - out
     - 1, 128
     - one residual beat, one cycle, in the order of the sample beats
   * - ``phasor_valid``
     - in
     - 1
     - the tone is enabled and this word is to be used
   * - ``phasor_frame_start``
     - in
     - 1
     - this word is tone 0 of a new update, set even when tone 0 is disabled
   * - ``phasor_tone``
     - in
     - 4
     - tone t of this word
   * - ``phasor_demod_re``, ``phasor_demod_im``
     - in
     - 16, 16
     - ``p_t[n-1]``, the phasor of the residual's frame
   * - ``phasor_rebuild_re``, ``phasor_rebuild_im``
     - in
     - 16, 16
     - ``q_t[n+1]``
   * - ``phasor_step``
     - in
     - 4
     - ``k_t``
   * - ``phasor_notch_enable``
     - in
     - 1
     - add the rebuilt tone to the prediction
   * - ``gather_valid``
     - out
     - 1
     - one word per updated coil-tone pair
   * - ``gather_coil``, ``gather_tone``
     - out
     - 2, 4
     - coil (within the group) and tone of the word
   * - ``gather_error``
     - out
     - 24
     - e
   * - ``gather_magnitude``
     - out
     - 16
     - m
   * - ``config_valid``, ``config_write``, ``config_address``,
       ``config_write_data``
     - in
     - 1, 1, 10, 32
     - one request, one cycle
   * - ``config_ready``
     - out
     - 1
     - high when a request can be taken: after the group's initialization
       sweep and while no request is open
   * - ``config_read_valid``, ``config_read_data``
     - out
     - 1, 32
     - one answer for every request, read data or zero for a write
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains

``residual_data``, the gather word (``gather_coil``, ``gather_tone``,
``gather_error``, ``gather_magnitude``) and ``config_read_data`` carry a value
only in cycles in which their valid output is high. In other cycles they are
undefined.

The phasor words of one update arrive every fourth cycle, tone 0 to tone 15,
in 16 consecutive groups of four cycles, with ``phasor_frame_start`` on the
first. The cycles between carry no word. The group's slot 4t is a fixed number
of cycles after the word of tone t arrives, equal in every group, so the four
groups give their gather words in the same cycles. ``phasor_frame_start`` also
moves the group's latest sample beat into the update, so the top sends it only
after all four beats of the frame have reached the groups. The update
demodulates the residual of the beat that the previous update took.

.. list-table::
   :header-rows: 1

   * - Coil group timing, cycles at the group's pins
     - Limit
   * - Phasor word of tone t to the gather word of slot 4t + c
     - at most 16 + c
   * - ``phasor_frame_start`` to the completed prediction of that update
     - at most 76
   * - Sample beat to its residual beat, no update running
     - at most 4
   * - Completed prediction to the residual of a waiting beat
     - at most 4

A sample beat never arrives while an earlier beat of the same group still
waits for its residual. The top's admission rules guarantee this, and the
group checks it with an assertion. The coil group's
configuration words are:

.. list-table::
   :header-rows: 1

   * - ``config_address``
     - Name
     - Access
   * - 0x000 + 2i
     - amplitude history entry i, real part
     - RO
   * - 0x001 + 2i
     - amplitude history entry i, imaginary part
     - RO
   * - 0x200
     - AMPLITUDE_HISTORY_TONE
     - RW
   * - 0x201
     - AMPLITUDE_HISTORY_POINTER
     - RO
   * - 0x202
     - AMPLITUDE_HISTORY_CONTROL
     - RW

The top decodes the window and sends only these addresses. A write to a
read-only word is not sent.
