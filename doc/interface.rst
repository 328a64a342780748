Swale-DOA interface
===================

Swale-DOA takes detection records and configuration packets on a 128-bit
valid/ready stream in the clk_fe domain and returns 64-bit angle reports on a
valid/ready stream in the clk_core domain. Everything that can be seen at the
ports is specified here. The internal design is in
`the specification <specification.html>`_.


Ports
-----

=================  =====  ===  ==========  ==================================================
Port               Width  Dir  Clock       Function
=================  =====  ===  ==========  ==================================================
``clk_fe``         1      in               front-end clock, 600 MHz
``rst_fe_n``       1      in   async       front-end reset, active low
``in_valid``       1      in   clk_fe      beat valid
``in_ready``       1      out  clk_fe      beat accepted when both are high
``in_data``        128    in   clk_fe      packet beat
``in_last``        1      in   clk_fe      last beat of a packet
``clk_core``       1      in               core clock, 850 MHz
``rst_core_n``     1      in   async       core reset, active low
``out_valid``      1      out  clk_core    report valid
``out_ready``      1      in   clk_core    report accepted when both are high
``out_data``       64     out  clk_core    angle report
``out_last``       1      out  clk_core    last report of a detection
``test_mode``      1      in   static      test mode, 0 in ``func``, 1 in ``shift``
``scan_en``        1      in   static      scan shift enable, 0 in ``func``, 1 in ``shift``
``scan_in``        8      in   per chain   scan inputs, chain 0 on clk_fe, 1 to 7 on clk_core
``scan_out``       8      out  per chain   scan outputs, tied low in the RTL
=================  =====  ===  ==========  ==================================================

The top module has one parameter, ``LANES`` (2 to 4). It changes the cycle
counts but never the reports.

A beat is transferred at a rising edge of clk_fe at which ``in_valid`` and
``in_ready`` are both high, and a report at a rising edge of clk_core at which
``out_valid`` and ``out_ready`` are both high. ``in_valid`` may fall before a
transfer, and the beat is then not taken. ``out_data`` and ``out_last`` are 0
whenever ``out_valid`` is 0. Once ``out_valid`` is high it stays high, with
``out_data`` and ``out_last`` unchanged, until the report is accepted, unless
``rst_core_n`` is asserted. Both clocks must run continuously while the block
is in use, and clk_fe must give at least one edge after the last beat of a
packet, because an accepted beat reaches the FIFO only at a later clk_fe edge.

``in_ready`` is low while either domain is in reset or the FIFO is being
flushed, and while a beat waits in the skid buffer because the FIFO is full.
It stays high while the ingress discards the rest of a packet cut by a core
reset, so that the packet's remaining beats can be delivered and dropped.

Port timing
~~~~~~~~~~~

Budgets are given from the mean clock arrival at the block's own registers.
The neighbours' port registers are balanced to the same 350 ps insertion delay.
Every port is driven by a BUFx2_ASAP7_75t_R and loaded with 4 fF.

==================================  ===========  =========  ============
Ports                               Clock        Mode       Budget
==================================  ===========  =========  ============
``in_valid``, ``in_data``,          clk_fe       func       750 ps input
``in_last``                                                 delay
``in_ready``                        clk_fe       func       750 ps output
                                                            delay
``out_valid``, ``out_data``,        clk_core     func       470 ps output
``out_last``                                                delay
``out_ready``                       clk_core     func       590 ps input
                                                            delay
``test_mode``, scan ports           own clock    func       half the period
``rst_core_n``, ``rst_fe_n``        none         func       see below
every port                          shift clock  shift      5 ns input and
                                                            output delay
==================================  ===========  =========  ============

In ``func`` the reset ports are asserted at any time and reach only the
asynchronous pins of their reset synchronizers. That path is bounded to
1,176 ps inside the block, and the release is not timed.


Packets
-------

A packet is a header beat followed by its payload, and ``in_last`` marks its
last beat. The type is in ``in_data[7:0]``. Reserved bits are ignored.

======  ==================  ========================================================
Type    Packet              Length
======  ==================  ========================================================
0x01    detection record    exactly 11 beats
0x02    configuration       exactly 1 beat
other   unknown             any, discarded through ``in_last`` without a report
======  ==================  ========================================================

Detection record
~~~~~~~~~~~~~~~~

===============  =====================  ============================================
Beat             Bits                   Field
===============  =====================  ============================================
0 (header)       ``[7:0]``              type, 0x01
0 (header)       ``[31:16]``            tag, returned in every report of the record
b = 1 to 10      ``[32k+15:32k]``       I of sample n = 4(b-1)+k, k = 0 to 3, signed
b = 1 to 10      ``[32k+31:32k+16]``    Q of sample n = 4(b-1)+k, signed
===============  =====================  ============================================

Sample n is element n (0 to 39) of the uniform line. A record whose
``in_last`` comes before beat 11, or that has no ``in_last`` on beat 11, is
malformed. Its beats are discarded through ``in_last``, and it gives one
MALFORMED report with its tag, in record order.

Configuration
~~~~~~~~~~~~~

=============  ====================================================  ==============
Bits           Field                                                 Value after
                                                                     ``rst_core_n``
=============  ====================================================  ==============
``[7:0]``      type, 0x02
``[15:8]``     threshold tau, Q0.8 (tau / 256 of the largest         0x20 (0.125)
               singular value)
``[18:16]``    sweep cap, 1 to 6                                     6
=============  ====================================================  ==============

A configuration packet with a cap of 0 or 7, or one longer than one beat,
leaves the configuration unchanged and gives no report. Both fields change
together. The configuration register is the only register that the ports can
set, and ``rst_fe_n`` alone leaves it unchanged.


Reports
-------

============  =========================================================================
Bits          Field
============  =========================================================================
``[15:0]``    tag of the record
``[17:16]``   target index i, 0 to d-1
``[20:18]``   model order d, 0 to 4
``[23:21]``   sweeps used, 0 to 6
``[26:24]``   status
``[42:27]``   direction cosine u, Q1.15, ``round(u 32768)`` saturated to -32,768 to 32,767
``[58:43]``   singular value mantissa, ``min(65535, isqrt(alpha_(i)) >> 2)``
``[63:59]``   block exponent e, signed, so the singular value is mantissa x 2^(e+2) input units
============  =========================================================================

=====  ===========  ==============================================================
Code   Status       Meaning
=====  ===========  ==============================================================
0      VALID        real eigenvalue
1      MERGED       one of a complex pair of eigenvalues, both targets carrying
                    the real part
2      UNRESOLVED   eigenvalue in a block larger than 2 by 2 that did not split,
                    reported with u = 0
3      ORDER_ZERO   no singular value above the threshold
4      MALFORMED    the record was short or long
=====  ===========  ==============================================================

A detection of order d gives d reports with indices 0 to d-1, in ascending
order of u (stable for equal u). Target i carries the mantissa of the i-th
largest singular value, so the mantissa and the angle of one report need not
come from the same target. ``out_last`` is high on the last report of the
detection.

An order-zero detection and a malformed record each give one report with
index 0, order 0, u 0 and mantissa 0, and ``out_last`` high. The order-zero
report carries the block exponent and the sweeps used, and the malformed
report carries exponent 0 and sweeps 0.

Reports leave in record order, malformed records included.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two lanes on one bank
     - Never happens. The read order gives the two active columns of every
       bank opposite cycle parity.
   * - Loader write and a lane on one bank
     - The lane is served. The loader keeps its request until a cycle that no
       lane uses, and the write is done in the cycle of the grant.
   * - Pencil read and loader write on one bank
     - The pencil read is served and the loader waits. They never share an
       address, because they belong to different slots.
   * - Pencil read and a lane
     - Never happens. The pencil unit runs only while the lanes are idle.
   * - Two requests to the parameter unit
     - Never happens. The lanes differ in frame phase, and the pencil unit
       runs only while the lanes are idle.
   * - Configuration packet and records in flight
     - A record takes the configuration in force when its header reaches the
       loader. Records received earlier keep theirs, and a configuration
       packet changes nothing until the next record header.
   * - Record and a full working store
     - The loader holds the complete record until a slot is free. The FIFO
       fills and ``in_ready`` falls, and nothing is lost.
   * - Report and ``out_ready`` low
     - The report is held on ``out_*``. The egress FIFO takes 8 reports, then
       the pencil unit stalls. Nothing is lost or reordered, and the next
       detection starts later by the time of the stall.

A loader write waits while both of its bank's active columns are in rotation
passes at once, which lasts at most about one pass (68 cycles). A column uses
its bank only in cycles of one parity, and every lane leaves its banks idle
during each 32-cycle parameter wait, so the loader always completes.


Resets at the ports
-------------------

Edges are counted from the port's falling edge, and the internal reset of a
domain is the one described in the specification. Each reset must be held low
for at least 16 clk_fe cycles, or for the length given under Minimum length in
the specification when either clock runs slower than rated.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - ``rst_fe_n`` during ingress traffic
     - ``in_ready`` is low from the second clk_fe edge. Beats accepted at the
       first two edges, beats still in the FIFO and a record that the loader
       has only partly received are dropped without a report.
   * - ``rst_fe_n`` and the core
     - ``rst_fe_n`` keeps a record only when the loader holds it complete,
       and that record is finished. The loader takes a record's beats once
       the record before it is written into a slot, one payload beat every
       four clk_core cycles, so at the rated clocks a free loader holds a
       record complete at most 32 clk_core cycles after its last beat.
       Detections in the slots are reported normally, ``out_*`` are
       unaffected and the configuration is kept.
   * - ``rst_core_n`` and reports
     - ``out_valid`` is low from the second clk_core edge, and a report
       accepted at the first two edges is a normal transfer. Every detection
       in flight and every report not yet accepted is discarded, and the
       configuration returns to tau = 0x20 and cap = 6. A detection whose
       first reports were accepted before the reset ends without
       ``out_last``, and the receiver must discard it.
   * - ``rst_core_n`` and ingress traffic
     - ``in_ready`` falls 3 or 4 clk_fe edges after the core's internal
       reset, at most six clk_fe edges after ``rst_core_n`` falls. Everything
       received before then is dropped, and a packet still open then is
       dropped up to and including its ``in_last``.
   * - Both resets together
     - Both domains clear, the FIFO is flushed once and the configuration
       returns to its value after reset.
   * - First transfer after ``rst_fe_n``
     - In the functional mode ``in_ready`` rises after the fifth clk_fe edge
       following the release (the sixth if the synchronizer misses the
       release), once the flush has been acknowledged. A beat offered from
       the first cycle is accepted at the next edge.
   * - First transfer after ``rst_core_n``
     - ``in_ready`` rises one clk_fe edge after the ingress sees the core's
       internal reset fall, which takes 3 or 4 clk_fe edges. At the
       functional clocks this is at most nine clk_fe edges after the release.
       ``out_ready`` may be high from the first cycle, and the first report
       follows the first complete record.

No port accepts a transfer while the logic of its own domain is in reset.
Beats that the ingress accepts while only the core is in reset are dropped as
described above.

With ``test_mode`` high each reset port is sampled at an edge of its own
clock. Assertion takes effect as in the functional mode, but the internal
reset falls after the second edge following the release instead of the
fourth, so ``in_ready`` rises after the third clk_fe edge following the
release of ``rst_fe_n``.

``test_mode`` changes nothing else, so with ``scan_en`` low the block works as
in ``func``.
