Swale-DOA design review
=======================

The plan was reviewed before design work against the requirements alone.
Each finding below comes with a concrete case that fails. Rows R1 to R11 were
found in that review, rows D1 to D4 by working the plan's reset, clock-gating
and pencil cases through step by step, and rows S1 to S4 while the
specification was written, all on the plan as first written. Rows I1 to I6
were found on the design during implementation, and two of them are open.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With four-cycle frames a column word can only be written back 2, 6, 10
       or 14 cycles after its read. A six-stage rotation path lands the last
       element pair at edge 11, so the write slips to 14 cycles, beyond the
       12-cycle limit, and the next word of the first column overwrites the
       lane input register while that pair still needs it.
     - high
     - Write-back exactly 10 cycles after the read, at most four register
       stages after the lane input register including the write-data
       register, and the first column's word held until frame cycle 5. The
       step length follows from this figure.
     - RTL assertion that every column word is written back at most 12 cycles
       after its read, checked on every simulation. The model's schedule
       check.
   * - R2
     - The eight SRAMs put 24 mW on 0.0158 mm2, about 1.5 W/mm2. With VDD and
       VSS bumps interleaved on one 50 um lattice, each rail has one bump per
       5,000 um2, and the drop at this density is estimated at about 5%
       against the 2% limit.
     - high
     - Each rail gets its own 50 um lattice, the two offset by 25 um, with a
       bump pair over each bank column. M7 straps join the M5 and M6 straps,
       M8 and M9 straps are at least 1.6 um wide, and the 14 mV is split
       between the mesh and the grids below it.
     - IR run at the floorplan with 3 mW per SRAM and an estimated logic
       power, recorded in runs/. Sign-off IR with the same sources.
   * - R3
     - The pencil eigenvalue is tan(pi u / 2), 3.08 at u = 0.8 and 12.7 at
       u = 0.95. A Q2.14 lane format saturates at 2, so a target at u = 0.8
       is reported at 0.705.
     - medium
     - Small matrices as 16-bit mantissas with one exponent per matrix, and
       the direction cosine from the arctangent with octant reduction.
     - Single targets at u = 0, +-0.5, +-0.8, +-0.95 and +-0.99 in the model
       and the testbench, bit for bit against the model and within the error
       bound of the floating-point reference.
   * - R4
     - Two targets at u = 0.10 and 0.12 with 10 dB SNR can give a complex
       pair of pencil eigenvalues, for example
       Psi = [[-0.1942, 0.1091], [-0.0062, -0.1689]]. Real shifted QR
       iterations never split the block, and the reported angles depend on
       the iteration count.
     - medium
     - Every unsplit 2 by 2 block is solved from its trace and determinant
       after the last iteration. A negative discriminant gives both targets
       the real part and the status MERGED.
     - The matrix above through the model's entry point from Psi (MERGED).
       Close-pair records in the model and the testbench. In the model's run
       of 200 close-pair records at a threshold of 0x18, about 1% gave
       MERGED.
   * - R5
     - A broadside target makes columns 8 to 15 zero, and all-zero or equal
       samples give zero or identical columns. A strict convergence test
       gamma^2 < eps^2 alpha beta reads 0 < 0, so the pair rotates, divides
       0 by 0 and never converges. The tangent chain also held four long
       operations, which pushed the parameter latency toward 40 cycles.
     - medium
     - The test is not strict. The tangent takes one square root and one
       divide and stays within [0, 1]. A zero divisor gives c = 1 and s = 0,
       and sgn(0) = +1. The parameter latency is 32 cycles for every
       operation.
     - Records with all-zero samples, full-scale equal samples and a clean
       broadside target, each checked for sweeps, order and reports. The
       model's sweep cycle count against 10,000.
   * - R6
     - ``rst_core_n`` alone in mid-packet. The front end keeps sending its
       packet, and after the reset the remaining beats are parsed as a new
       packet, so sample bits can become a configuration or a tag.
     - high
     - A packet-open flag in the ingress, cleared only by ``rst_fe_n``. After
       a core reset the ingress drops beats up to and including the next
       ``in_last``.
     - Testbench runs that release ``rst_core_n`` at every beat of a record and
       of a configuration packet, and check that the cut packet gives no
       report and no configuration. Front-end unit bench, which fails without
       the flag.
   * - R7
     - A clk_fe copy of ``rst_core_n`` asserted asynchronously into flops with
       synchronous reset can break setup or hold at ``in_ready``, toward a
       front end that is not in reset.
     - medium
     - Only a domain's own port reset asserts asynchronously. The other
       domain's reset crosses as a level through three flops and acts on an
       edge, with the bound on ``in_ready`` given in S1.
     - Testbench checks of the ``in_ready`` bound and of the drop rule, with
       each reset asserted in each cycle of a crossing. Sign-off crossing
       check.
   * - R8
     - A gated unit gets no clock edge during reset. A write-valid flop that
       powered up at 1 then keeps writing to a stale address, possibly into
       the slot being loaded.
     - medium
     - Every clock-gate enable in front of a flop with a reset includes the
       domain's synchronized reset, and the bank arbiter accepts a lane's
       request only while the lane is active. I5 gives the one exception.
     - RTL assertion in every unit that each such gate enable is high during
       reset. Gate-level runs from random start states and the four-state
       Icarus run.
   * - R9
     - With four lanes, six of the fifteen round-robin steps form an odd cycle
       through the banks, so no split into rounds of distinct banks exists,
       and delaying one frame repeats the collision forever.
     - low
     - The sequencer chooses which column of each pair is read first, so that
       each bank serves one active column in even cycles and the other in odd
       cycles.
     - The model's check of every step for ``LANES`` = 2, 3 and 4 with every
       pattern of converged pairs. RTL assertion on every bank port.
   * - R10
     - The first synthesis has none of the scan, clock tree, hold and repair
       cells (about 5,000, of which 2,920 are SRAM hold buffers), and
       8,390 um2 on a 150 by 100 um core is 56%, not 53%.
     - low
     - ``LANES`` is chosen where the synthesized count plus 5,000 comes
       nearest to 50,000, and the core is (cell area + 2,890 um2) / 0.53.
       That was about 154 by 103 um at the estimate and is 230.04 by
       153.36 um at the synthesized area (I1).
     - Synthesis of commit 59f0f16 at ``LANES`` = 2, 3 and 4. The floorplan
       stage, which derives the core from the netlist. Floorplan check in
       CI.
   * - R11
     - Block scaling by powers of two makes two detections that differ only
       by a factor of 8 in amplitude give identical singular values.
     - low
     - Every report carries the detection's block exponent beside the
       mantissa.
     - A pair of records that differ only in amplitude, whose reports differ
       only in the exponent.
   * - D1
     - An order-three detection with Psi = 0.1 [[0, 0, 1], [1, 0, 0],
       [0, 1, 0]], whose eigenvalues are 0.1 and -0.05 +- 0.087i. The last
       diagonal element and both eigenvalues of the lower 2 by 2 block are 0,
       so every usual shift is 0 and a QR step returns the same matrix. The
       block never splits, and three false angles at u = 0 would be reported
       as valid.
     - high
     - An exceptional shift when an iteration does not reduce the last
       subdiagonal. After the last iteration every subdiagonal is tested, and
       every target in an unsplit block larger than 2 by 2 gets the status
       UNRESOLVED. The expected result is u = 0.064 (VALID) and a merged
       pair at u = -0.032.
     - The 3 by 3 cyclic case of ``tests/unit/pencil/check_model.py``, which
       runs the matrix above through the model's entry point from Psi. The
       pencil unit bench against the model.
   * - D2
     - A reset synchronizer whose asynchronously asserted output drives the
       synchronous resets and the gate enables directly reaches them with
       skew. The egress read pointer can be reset while ``out_valid`` is still
       high, which shows a stale report for one cycle, and a gate latch can
       see its enable change near the clock edge and go metastable.
     - high
     - Two ordinary flops follow each synchronizer. Every synchronous reset,
       gate enable and crossing takes the second, so assertion is synchronous
       everywhere except at the synchronizer itself.
     - Front-end unit bench (``front_tb``), whose monitors allow the
       synchronized resets and the loader gate enable to change only on a
       clock edge through every directed reset test, and the egress bench with
       200 core resets at random points. Both fail with an asynchronously
       asserted reset tree put back. The testbench's ``core_reset``,
       ``fe_reset`` and ``both_reset`` runs. Sign-off crossing check.
   * - D3
     - ``rst_fe_n`` alone while the loader waits for a beat with both FIFO
       pointers equal. The loader's clock gate is closed, so the flush from
       clk_fe never reaches the loader, its beat count survives, and the
       next record's header is taken as payload.
     - high
     - The flush opens the loader's clock gate.
     - The directed test in ``front_tb`` that asserts ``rst_fe_n`` alone in
       mid-record behind the closed loader gate at each of the eight pointer
       values. It fails with the flush left out of the gate enable. The
       testbench's ``fe_reset`` run.
   * - D4
     - After ``rst_fe_n`` the core sees the cleared write pointer, which
       crosses through two flops, before the reset level, which crosses
       through three, and reads a stale beat as new data.
     - high
     - ``in_ready`` goes low and writes stop at once. The write pointer is
       cleared only after the core's flush has been acknowledged back to
       clk_fe, and the round trip is counted in the minimum reset length.
     - The ``front_tb`` monitor that the write pointer seen by the core only
       steps forward outside a flush, which fails with the pointer cleared as
       soon as ``rst_fe_n`` is seen, through its directed tests of
       ``rst_fe_n`` with the loader waiting and with a full FIFO. The
       testbench's ``fe_reset``, ``both_reset`` and ``first_access`` runs at
       the minimum length from a random start state.
   * - S1
     - ``in_ready`` was to fall within three clk_fe edges of ``rst_core_n``.
       The core's internal reset rises only after two clk_core edges, and the
       three-flop synchronizer adds 3 or 4 clk_fe edges, so at the functional
       clocks ``in_ready`` can stay high for up to six clk_fe edges, and beats
       accepted in that time reach a FIFO that the core no longer reads.
     - low
     - The bound is specified as 3 or 4 clk_fe edges after the core's internal
       reset, at most six after the port. Every packet with a beat accepted in
       that time is dropped as a whole by the flush and the packet-open flag.
     - Front-end unit bench monitor that ``in_ready`` is low after the third
       clk_fe edge that samples the core reset. Testbench runs with
       ``rst_core_n`` at every beat, checked against the model.
   * - S2
     - A rule that ``in_ready`` stays low while the ingress drops a cut packet.
       A record cut by ``rst_core_n`` at beat 3 then never delivers beats 4 to
       11, the ingress never sees ``in_last`` and the port stalls for good.
     - high
     - The ingress accepts and discards the rest of a cut packet, with
       ``in_ready`` high, up to and including its ``in_last``.
     - The runs of R6, which release ``rst_core_n`` at every beat and then
       send the rest of the packet and a new one.
   * - S3
     - The parameter latency was allowed up to 40 cycles. The lanes start one
       cycle apart and a step is rounded up to a frame, so a step is
       4 (124 + P) + 16 cycles with two lanes, and at P = 40 a sweep takes
       10,080 cycles, above the 10,000-cycle limit.
     - low
     - P is 32, which gives 9,600 cycles a sweep. The largest latency that
       keeps the limit and the lanes' frame phase is 36.
     - The model's sweep count for ``LANES`` = 2, checked against 10,000, and
       the cycle comparison of the testbench against the model.
   * - S4
     - The detection budget was six sweeps of at most 10,000 cycles and a
       pencil step of at most 4,000, 64,000 in all. The norm-only step
       (240 cycles with two lanes) and the sequencer's hand-over (3 cycles)
       come on top, so a design that meets both part limits exactly takes
       64,243 cycles.
     - low
     - The 64,000-cycle limit is checked on the total, which the
       specification derives per part under detection timing.
     - The model's check of six sweeps, the norm-only step and the pencil
       budget against 64,000. The testbench figure ``detection_cycles`` at
       the six-sweep cap.
   * - I1
     - Synthesis of commit 59f0f16 gives 122,366 cells at ``LANES`` = 2, the
       smallest lane count, against the planned 50,000, which is 2.4 times
       the plan. The parameter unit (46,707 cells) and the pencil unit
       (37,818) make up most of it. Ripple-carry adders, which would be
       smaller, do not meet 850 MHz, so every adder is a prefix adder.
     - high
     - Open. No logic is added or removed to reach a size. The planned size
       is corrected to the synthesized count, ``LANES`` stays at 2, and the
       floorplan is derived from the synthesized area.
     - Synthesis of commit 59f0f16 at ``LANES`` = 2, 3 and 4. The floorplan
       stage on that netlist (core 230.04 by 153.36 um at 53.1%).
   * - I2
     - JACOBI normalization only shifted down. A pair whose sums stay below
       16 bits reached the square root and the divide with few significant
       bits, so alpha = 1, beta = 3, gamma = -1 gave T = 32,768 where the
       exact tangent is 27,146.5.
     - medium
     - The shift goes both ways, ``sh = bitlen(M) - 24`` with a left shift
       when it is negative, so every band keeps 24 significant bits. The same
       case now gives T = 27,145.
     - The parameter unit's accuracy table, which checks c and s in every
       band of input size against floating point, and its bench against the
       model.
   * - I3
     - The pencil unit indexed its deflation flags with a size cast that kept
       the signed type of its operand. Yosys read the index 2'b10 as -2 and
       Verilator as 2, so the synthesized pencil unit would have kept
       iterating on a split matrix in d = 4 cases where the model stops
       (cases 110 and 185 gave different u fields).
     - high
     - The index is unsigned, and no index below the diagonal can reach -1.
     - The pencil unit bench, which now runs on the RTL and on its Yosys read
       and compares both with the model.
   * - I4
     - No detection stopped before its cap, even a clean single target. The
       relative test ``gamma^2 <= 2^-20 alpha beta`` fails for a column of
       rounding noise beside a large one, while the rotation it asks for is
       below one step of s and changes nothing. A clean target at u = 0.3
       rotated two pairs in each of sweeps 2 to 6 in the model, one with
       alpha = 12,797,999,730, beta = 10 and gamma = -159,980.
     - low
     - A pair whose tangent is 0 counts as converged, since its rotation is
       exactly the identity. Clean targets at u = 0 and 0.3 now stop after two
       sweeps. A clean target at u = -0.8 still rotates two or three pairs a
       sweep and runs to its cap, which stays open. The detection timing
       assumes the cap.
     - The parameter unit's bench against the model, the model's sweep count
       for every case, and the testbench's cycle comparison with the model.
   * - I5
     - A FIFO entry gate opened by ``rst_fe`` clocks the entry while the core
       may still read it, for the several cycles until the flush reaches the
       core, and the loader then takes the ingress register instead of the
       stored beat.
     - high
     - The entry gates open on a write or on the write-side clear of the
       flush, not on ``rst_fe``. The entries have no reset, so the rule that a
       gate enable is high during reset holds for every gate whose flops have
       a reset.
     - The FIFO's assertion that every entry gate is open during the clear.
       The ``front_tb`` directed tests of ``rst_fe_n`` with the loader waiting
       and with a full FIFO, and the testbench's ``fe_reset`` run.
   * - I6
     - Four targets of amplitude 7,000 at u = 0.999, 0.5, 0 and -0.5 put a
       target near the null direction of each of the first four
       orientations. Every Psi then had an eigenvalue of several hundred,
       which the back-substitution clamps or which leaves the others too few
       mantissa bits. The record was reported at u = -31,337, -4,108,
       10,382 and 32,732 against the true -16,384, 0, 16,384 and 32,735.
     - high
     - Four more orientations, with left matrices ``rnd(2 L +- R, 2)`` that
       lose rank at u = +-0.295 and +-0.705, chosen by their weight on
       steering vectors rounded to multiples of 1/2, with one projection
       weighed a cycle. The record is now reported within 10 steps, for
       2,731 cells and 324 um2 more at synthesis. A block that ten QR iterations leave
       unsplit is still reported UNRESOLVED, as in 2 of 20,000 random
       records, and in none of 7,200 near those four directions.
     - The testbench's directions segment, whose four-target records lie
       within 0.03 of those directions and must all be VALID and within the
       bound. ``check_model.py`` on 1,800 such records, and the pencil unit
       bench on every orientation.
