Design review
=============

The plan was reviewed twice by readers who had only the requirements and the
plan, each working concrete cases through it. Every case that held is listed
below with its fix and the test or run that covers it. A row whose covering
test or run does not exist yet, or fails, says so in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A BUFx2 replaced by AND2(a, c) with c = AND2(test_mode, TP-FF) is
       stuck at 0 in functional mode, and an INVx1 made NAND2 is stuck at 1.
     - high
     - AND-type and NAND-type points take NAND2(test_mode, TP-FF), which is 1
       while test_mode is 0. A TP-FF has one gate for each polarity.
     - Tool unit tests equiv_functional, control_testmode and cp_kind (SAT proofs on every point kind), passing. Signoff equiv on a full-size result has not run (open).
   * - R2
     - scan_en held at 1 reaches the SE pin of every ICGx1, OpenSTA passes no
       edge through the gate, and the gated registers go untimed in the
       tool's shift mode while signoff times them.
     - high
     - The tool's shift session holds SE of the scan flops, not the port, and
       stops on any unclocked register.
     - Tool unit test shift_endpoints_gated, passing. The comparison with signoff's shift-mode report on the reduced block has not run (open).
   * - R3
     - A falling-edge flop fed by a rising-edge flop of the same clock
       captures that flop's new value, not a shifted-in random bit, so COP's
       pseudo-input probability of 0.5 is wrong.
     - high
     - Later-capturing flops take the controllability of the earlier flops'
       D nets. A controlling TP-FF takes the clock and edge that capture last
       in its cone.
     - Tool unit test cop_halfcycle (0.879 against 0.892 measured by the fault simulator), passing; fault simulator half-cycle cases. The capture comparison on a placed reduced result is the chain bench of the end-to-end run.
   * - R4
     - With SE held at 1, the D-pin hold checks of scan flops stay enabled,
       and timing every clock together exposes the cfg_clk to core_clk
       synchroniser inputs that were never repaired for hold.
     - high
     - The shift SDC removes the D-pin checks of scan flops with a commented
       exception, and every scan path stays timed across clocks.
     - The shift SDC's exception and flow/prove_shift_exception.tcl, run with its planted faults on the reduced block's start in the end-to-end test. Early signoff of the start passed the constraint checks in all three modes. Signoff of the routed baseline and of the tool's routed 10 ps result passed the sdc and exceptions checks and timed every mode (runs/vu-baseline, runs/vu-tpi); the tool's result with the block's own settings is not routed (open).
   * - R5
     - A register behind a clock gate whose enable is 1 one capture in 32 is
       observed one time in 32, while COP counts it as always observed.
     - high
     - Observability at a gated flop is scaled by the enable's
       1-probability. An enable may take a test-mode 1-control point. The
       fault simulator models ICGx1 as a cell.
     - Fault simulator cases with rising and falling flops behind ICGx1, and the COP self-test of the enable scaling, passing. The chain bench of the end-to-end run covers the reduced block's eleven clock gates.
   * - R6
     - A core_clk rising flop followed by a cfg_clk falling flop with a
       DHLx1 between them: the latch is open when the launcher changes, so
       the receiver takes the new bit and one bit is lost.
     - high
     - Falling-edge segments precede rising ones, placement order applies
       inside a segment only, and the latch is DHLx1 only between two
       falling-edge flops.
     - Chain bench edge-pair flush with skewed clocks and the structural check cases, tool unit tests flush_edge_pairs and chain_rules, passing. The structural check passed on the full-size netlists after insert, after reorder -stage cts and on the routed netlist of the 10 ps result (runs/vu-tpi).
   * - R7
     - After a netlist drop Yosys renumbers gates and nets, so anchors built
       on generated names almost never resolve.
     - high
     - Anchors use register, port and kept-wire names of the support and
       fan-out and a functional signature, and a change applies only where
       exactly one net matches.
     - Tool unit test changes_format. Replay is not built, so no drop has been replayed (open).
   * - R8
     - An INVx1 (0.162 um) replaced by a NAND2 (0.216 um or wider) overlaps
       its neighbour at 65% utilisation, and after routing the fillers leave
       no free site for an edit.
     - high
     - Replaced cells are legalised with bounded displacement and moved
       neighbours are timed again. The route-stage reorder removes and
       restores the fillers around its edits.
     - Insertion legalises replaced cells with bounded displacement, and the reduced block's inserted database passes the stock clock tree in the end-to-end run. Signoff placement and routing checks after insert and after the route-stage reorder have not run (open).
   * - R9
     - Twelve banks gated to zero leave about 3,900 faults on read-data and
       macro-input nets that the refusal rules would put beyond any point.
     - high
     - Nets that feed only macro inputs are eligible for observation and nets
       constant in test mode for control. The baseline's undetected faults
       are split by class before selection.
     - Tool unit test macro_inputs_macro, passing; the coverage profile of the stock start by class is recorded with the frozen block.
   * - R10
     - Three OR_SEED runs only perturb detailed routing, and comparing a
       harmless change against their range fails one of four figures in
       about 38% of trials.
     - medium
     - Five or more runs perturbed at placement, and an allowance of 2.33
       standard deviations for each figure, fixed before the first tool run.
     - The baseline and five runs at placement densities 0.785 to 0.82, routed clean and signed off in the baseline's flow, give the allowance: 318 ps of setup WNS, 3,669 ps of setup TNS, 45 ps of hold WNS and zero routing violations (runs/vu-noise). flow/noise.py takes each run's figures from signoff's report.json and the standard deviations over the committed figures file; flow/test.sh checks it on known and bad inputs in CI. The earlier set, which went through a repair hook after global routing, is void.
   * - R11
     - With a baseline undetected rate of 5 to 8% and a true ratio of 0.48,
       two samples of 20,000 faults pass a 95% bound in about a quarter of
       draws.
     - medium
     - Every collapsed fault of both full-size netlists is simulated.
       Sampling is kept for CI.
     - The fault simulator ran every collapsed fault of the stock start and of every full-size insert of the tool, at 1400 ps (runs/vu-tpi-1400) and at 1500 ps with six to sixteen points a TP-FF, with and without the refill after sharing (runs/vu-tpi), and of the netlists after the clock tree, and the netlist of the 10 ps shift-hold result that went into detailed routing (runs/vu-tpi). A routed result of the vector unit's own settings has not been simulated (open).
   * - R12
     - Three stock runs and the tool's path on the full vector unit take
       about 4.8 hours, more than fits with the rest of the work.
     - medium
     - At most two full-size flows at once, noise runs from the saved
       floorplan, and release runs started early.
     - Stage times and peak memory of the start are recorded (runs/vu-baseline). Detailed routing takes 11 to 19 GB and 1 h 42 min (the baseline, six threads) to 3 h 26 min (a tool result, eight threads), so on this machine at most three routings run at once, with swap, and not beside other large work. A tool result has been routed and signed off in the baseline's flow (runs/vu-tpi, The block's settings routed beside the baseline).
   * - R13
     - An ECO detailed route at 45,000 cells and rescoring rounds in Tcl can
       take the tool over its 30 minutes.
     - medium
     - Shares of 15, 5 and 10 minutes for the three steps, capped exchange
       rounds and rescoring, and the ECO route reported apart.
     - The report gives each step's time. The first full-size insert took 3,720 s, 2,898 s of it in selection (runs/vu-tpi-1400); with rescoring in parallel and path searches only where a bound fails, the insert at 1500 ps took 1,210 s with 760 s of selection, and reorder -stage cts 717 s, later 1,106 s once it read the SDCs with the tree's port budgets (runs/vu-tpi). With the refill after sharing, the insert took 1,712 s (selection 1,180 s). The route-stage reorder at full size is open; on the reduced block an ECO route of 45 nets ended clean after four iterations in 1,032 s on three threads (runs/vu-reduced-e2e).
   * - R14
     - In BIST capture (scan_en 0, test_mode 1) a TP-FF that controls a
       gate in front of a flop of the same clock can race it, when the
       flop's clock arrives after the new TP-FF value. Functional mode
       blocks the path at the control gate and shift mode removes the D
       checks, so no mode times it.
     - high
     - A capture mode (scan_en 0, test_mode 1, all clocks together) is timed
       in the tool's slack, in the flow and in signoff, at both corners.
     - Capture mode in the tool's slack, the flow's SDCs and the signoff configuration; review case capture_tpff_path in tests/review. Signoff of the tool's routed 10 ps result timed capture mode at three corners and fails hold at 471 endpoints at the fast corner, as the baseline does at 517 (open, README known issue 18).
   * - R15
     - Two 1-control points on the inputs of one AND gate driven by one
       TP-FF can never set one input to 0 and the other to 1, so the gate's
       input faults stay undetected while COP reports them easy.
     - high
     - Control points share a TP-FF only where their fan-out cones do not
       meet.
     - Selection shares a TP-FF only between points with disjoint cones; review case shared_cones in tests/review.
   * - R16
     - Shift hold checked at the fast corner alone misses a scan path whose
       clock buffers slow down more than its data path at the slow corner.
     - high
     - Shift hold is checked at both corners with the 5% derate in
       selection, in both reorder steps and in the sign-off bar.
     - The tool's site slack includes shift hold at both corners. Signoff of the tool's routed 10 ps result timed shift hold at the slow, typical and fast corners: 2, 5 and 25 SI endpoints short; the 25 SI pins that OpenSTA finds short at the fast corner are all on links between clock-tree leaves (open, runs/vu-tpi).
   * - R17
     - Anchors whose signature is taken over random states alone are all
       zero for a net behind a wide comparator, so two different nets match
       and a changed net looks unchanged. A net and its buffered copy also
       match each other.
     - high
     - Each anchor carries states found to set the site to 0 and to 1,
       buffers are looked through, and the fan-out registers are part of
       the anchor.
     - The change list carries states that set each site to 0 and to 1; review case anchor_states in tests/review. Replay, which uses them, is not built (open).
   * - R18
     - An observation point on SRAM read data, or a control point that opens
       the read-data gating, lets unknown memory contents reach the
       signature, while two-state simulation with stubbed SRAMs passes.
     - high
     - Macro outputs are unknown in the tool and in the fault simulator.
       Points that could pass an unknown are refused, as are control points
       on the test_mode and scan_en distribution and on the gating nets.
     - Tool unit test unknown_blocked_macro (SAT proof that no read value reaches a register in test mode) and the fault simulator's error on an unknown at a flop, both passing.
   * - R19
     - The plan leaves the clock and edge at scan_in and scan_out open, so a
       chain that starts with a rising flop of a later clock captures the
       next generator bit.
     - high
     - The scan_clock rising edge launches scan_in and samples scan_out, the
       chain ends follow the lockup rules, and the shift SDC times both
       ports with hold.
     - Structural check and tool chain rules at both chain ends, the chain bench cases with head and tail latches, and the shift SDC's port constraints, passing.
   * - R20
     - Chains hold unknown values before the first load, and a compactor
       that runs during that load takes them into the signature.
     - medium
     - The compactor is held during the first pattern's load.
     - Fault simulator signature cases against an independent model, and the RTL logic BIST signature against the fault simulator in the chain bench, passing.
   * - R21
     - A step that reads the SDCs before it knows of the clock tree counts
       port budgets from the ideal clock edge, while the registers see the
       tree's insertion delay, so its slack differs from the flow's and
       signoff's by that delay (-346 against -8.8 ps of functional setup on
       the full block).
     - high
     - reorder reads the SDCs with the tree built, so the budgets count from
       the mean clock arrival at the registers, and it defines its timing
       scenes before it reads them.
     - On the reduced block the tool's functional hold after the tree went from -165 to +53 ps and its setup matched an OpenSTA session; the full-size figures are in runs/vu-tpi.
   * - R22
     - Chains ordered by placement before the tree cross clock-tree leaves
       in either direction, and shift hold at every link where the capture
       leaf is later than the launch leaf then costs a delay cell (2,616 on
       the full block, 3.5% of the cell area). A new order that joins far
       flops loads their functional outputs with the scan wire.
     - high
     - reorder -stage cts first puts each run of FLOATING flops in order of
       falling clock arrival with leaves kept together, keeps each chain's
       last flop in place, and puts a small delay cell beside the driver of
       every new link longer than twice the displacement bound. A delay
       cell that would leave its SI pin short of the setup margin is not
       added or is taken back.
     - Tests dev-order (35 checks, eight on altered inputs) and dev-edit's two setup-guard cases, passing. On the full block 861 delay and isolating cells and 80 swaps, functional setup -14.4 against -8.8 ps before the reorder, three SI pins still short of shift hold (runs/vu-tpi).
   * - R23
     - A control point on an input port's net goes between the port and the
       stock input buffer (an OR2 ahead of the buffer of ``cfg_addr[0]``),
       and a buffer fed by a port is replaced by a site gate, so the port
       meets logic other than its buffer (71 ports on the routed full block,
       where the baseline had none).
     - medium
     - A net that joins a port to its buffer is refused with PORT, since
       the buffer's other net carries the same values, and a port's input
       buffer is never replaced.
     - Test dev-load's port checks (six, each seen to fail on an altered database or report), passing. Not yet run at full size.
   * - R24
     - Control gates and delay cells of fixed size drive nets over their
       max_capacitance (a NAND2xp5 control gate at 49.0 fF against 23.04 on
       the routed full block, 37.5 fF already at placement), which the
       flow's repair does not always reach.
     - medium
     - Every output of a cell that the tool adds or replaces carries at most
       load_ratio (0.5) of its max_capacitance, derived from the routed
       growth of the tool's loads; a cell over it moves along its drive
       row or its points are refused with LOAD. Isolating cells are
       buffers, and a delay cell behind one sits beside its scan input.
     - Test dev-load's load and reorder checks, passing (no tap buffer and no overload row arises in its fixtures). Not yet run at full size.
   * - R25
     - A swap after the clock-arrival order feeds a scan input from its new
       neighbour directly, so the isolating buffer made for the old link
       drives nothing. On the full block the reordered netlist kept 417
       such buffers, each adding area and two stuck-at faults that no
       pattern observes.
     - low
     - A buffer or delay cell of ``reorder`` goes with its link. When its
       scan input is fed from elsewhere it is removed, with any of its own
       cells behind it left without a load, and a ``removed`` row replaces
       its rows. The scan inputs rewired by a swap get isolating buffers by
       the order's rule, which isolates a far link only where the element
       feeding it lacks setup slack or load room, so no buffer is spent on
       a flop with room for the wire.
     - Test dev-order's own-cell checks on four reorder runs, one of them
       with a 1 um displacement bound so that most links are isolated and
       then swapped (five altered inputs flagged; the old code left 30 of
       123 cells without a load there), and its far-link checks, which time
       every far link in a timer session of their own (six altered inputs flagged),
       passing. On the full block's tree, no cell without a load, 58
       isolating buffers instead of 662, +2.6% area instead of +3.1%
       (runs/vu-tpi). Not routed.
