Test blocks
-----------

Vector unit
~~~~~~~~~~~

The vector unit ``vu`` executes vector instructions on ``LANES`` lanes of
32-bit elements. Its register file holds 256 vector registers in ``LANES``
``fakeram7_256x32`` banks, one bank a lane, so a register is one row of every
bank. Eight predicate mask registers of ``LANES`` bits are held in flops. The
datapath is dominated by element comparators (lane compares, a key table and a
bucket table compared against every element, min and max reductions),
predicate masks (mask-gated bank writes, mask logic, population count and
find-first) and register-index matching (the scoreboard and the write-buffer
bypass). The RTL is in ``tests/cases/vu/rtl`` and is read by Yosys through
``read_slang`` and by Verilator.

.. list-table:: Configurations
   :header-rows: 1
   :widths: 22 16 16 46

   * - parameter
     - full
     - reduced
     - meaning
   * - ``LANES``
     - 12
     - 2
     - lanes, and banks
   * - ``KEYS``
     - 6
     - 2
     - key table entries, at most 8
   * - ``BOUNDS``
     - 6
     - 2
     - bucket bounds, at most 8
   * - ``WBD``
     - 4
     - 2
     - write-buffer entries, at most 15
   * - ``NCHAINS``
     - 32
     - 4
     - scan chains

The full block is the module ``vu`` with its default parameters. The reduced
block is the wrapper ``vu_reduced`` (``rtl/vu_reduced.sv``), which instantiates
``vu`` with the reduced values, so each configuration has its own top module.
Both are built from ``vu_pkg.sv``, ``vu_lane.sv``, ``vu_reduce.sv``,
``vu_core.sv``, ``vu_mem.sv``, ``vu_cfg.sv`` and ``vu.sv``, in that order, with
``vu_reduced.sv`` added for the reduced block. The files under
``tests/cases/vu/sim`` are simulation models only and are never synthesised.

Synthesised with the flow's settings (asap7, ``ASAP7_USE_VT`` "RVT LVT SLVT",
``CORNER`` WC, empty ``ADDER_MAP_FILE``, the default ABC script), the full
block has 44,525 cells and the reduced block 8,817, macros included. The
reduced block carries about 6,000 cells that do not scale with the
parameters (the 32-bit element width set by the macro, the configuration
crossing, the instruction queue and the counters), so about 5,000 cannot be
reached by parameters alone. The smallest settings (``KEYS``, ``BOUNDS`` and
``WBD`` of 1) give 7,596 cells but leave the key priority and the
write-buffer shift unexercised in the reduced bench, so they are not used.

Two synthesis settings are needed. ``DONT_USE_CELLS`` must exclude
``DFFHQx4`` and ``DFFLQx4`` in every flavour (``_R``, ``_L`` and ``_SL``),
because with three flavours loaded the flop mapper otherwise takes the LVT
``DFFHQx4``, which has no scan equivalent. The kept cells carry the
attribute ``(* dont_touch = 1 *)``; OpenROAD's Verilog reader marks them
dont_touch from it, and it stops ``link_design`` with the error ``stoi`` on
the string form ``"true"``.

Operation
^^^^^^^^^

Instructions enter a two-entry queue. The head is checked against the
instructions in the fetch, execute and result stages (the scoreboard) and
waits while any of them will write a vector register or mask register that
it reads. An instruction reads ``vs1`` in ops 0 to 18 and 23 to 26, ``vs2``
in ops 0 to 9 and 12 to 17 unless ``in_scalar_en`` is set, the masks
``vs1[2:0]`` in ops 19 to 22, 27 and 28, the masks ``vs2[2:0]`` in ops 19 to
22, and the mask ``vm`` whenever ``in_masked`` is 1. It reads no other field.
It then moves to the fetch stage, which reads its vector operands
from the banks one register at a time. Results of older instructions that
are still in the write buffer are merged into each read, lane by lane, from
the youngest matching entry whose lane mask covers the lane. The half-cycle
predicate register samples the mask named by ``vm`` on the falling edge of
``core_clk`` while the instruction is in fetch. The execute stage computes
every result in one cycle and the result stage retires it: a vector result
enters the write buffer with its lane mask, a mask result is written to the
mask register, and a scalar result is offered on the result port.
Instructions retire in order.

The write buffer drains its oldest entry to the banks whenever the bank
channel is free and the fetch stage has no read to make. A lane whose mask
bit is 0 is not written (its bank sees ``ce_in`` low). An instruction whose
lane mask is all 0 writes nothing.

Every bank access goes through the memory domain, which serves the core and
the memory port one access a ``mem_clk`` cycle, alternating when both wait.
An access accepted on a rising edge of ``mem_clk`` is launched to the banks on
the next falling edge, performed by the banks on the rising edge after that,
and answered one ``mem_clk`` cycle later. The row of register ``r`` in lane
``l`` is ``r ^ S[7:0] ^ salt(l)``, with ``salt(l) = (37 l + 11) mod 256`` and
``S`` the committed scramble key, and the word stored is the data XOR
``S ^ {row, ~row, row[3:0], row[7:4], row ^ salt(l)}``. Changing the
scramble key therefore makes the register file contents unreadable, and
software reloads the registers after a commit that changes it.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 8 12 80

   * - op
     - name
     - result (``a``, ``b`` the elements of ``vs1`` and of ``vs2`` or the
       scalar, ``p`` the predicate)
   * - 0 to 4
     - ``vadd``, ``vsub``, ``vand``, ``vor``, ``vxor``
     - ``vd`` = ``a`` op ``b`` in lanes where ``p`` is 1
   * - 5 to 8
     - ``vmin``, ``vmax``, ``vminu``, ``vmaxu``
     - signed or unsigned minimum or maximum, in lanes where ``p`` is 1
   * - 9
     - ``vmerge``
     - ``vd`` = ``p ? a : b`` in every lane
   * - 10
     - ``vkey``
     - ``vd`` = bit 31 set if ``a`` equals a key, low bits the lowest matching
       key index, in lanes where ``p`` is 1; 0 where no key matches
   * - 11
     - ``vbkt``
     - ``vd`` = number of bounds at or below ``a`` (unsigned), in lanes where
       ``p`` is 1
   * - 12 to 17
     - ``mseq``, ``msne``, ``mslt``, ``msltu``, ``msle``, ``msleu``
     - mask ``vd[2:0]`` = comparison of ``a`` and ``b``, AND ``p``
   * - 18
     - ``mkey``
     - mask ``vd[2:0]`` = ``a`` equals a key, AND ``p``
   * - 19 to 22
     - ``mand``, ``mor``, ``mxor``, ``mandn``
     - mask ``vd[2:0]`` = masks ``vs1[2:0]`` op ``vs2[2:0]``, AND ``p``
       (``mandn`` is ``vs1[2:0]`` AND NOT ``vs2[2:0]``)
   * - 23 to 26
     - ``rmin``, ``rmax``, ``rminu``, ``rmaxu``
     - scalar = minimum or maximum of ``a`` over lanes where ``p`` is 1, index
       = its lane (lowest on a tie); with no lane active the identity value
       and index 0
   * - 27
     - ``mpop``
     - scalar = number of set bits of mask ``vs1[2:0]`` AND ``p``
   * - 28
     - ``mfirst``
     - scalar = lowest set bit of mask ``vs1[2:0]`` AND ``p``, or all ones
   * - 29 to 31
     - none
     - no effect, but retired and counted

The predicate ``p`` is the mask register ``vm`` when ``in_masked`` is 1 and
all ones otherwise. With ``in_scalar_en`` set, ``b`` is ``in_scalar`` in every
lane and ``vs2`` is not read. ``in_scalar_en`` applies only to the ops that
use ``b`` (0 to 9 and 12 to 17), and the others ignore it.

Ports
^^^^^

``W`` is ``LANES`` x 32 and ``X`` is log2 ``LANES``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 12 52

   * - name
     - dir
     - width
     - domain
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, both edges used
   * - ``mem_clk``
     - in
     - 1
     -
     - bank clock, ``core_clk`` divided by two outside the block
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, asynchronous
   * - ``rst_core``, ``rst_mem``, ``rst_cfg``
     - in
     - 1 each
     - own clock
     - synchronous resets, active high
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test
     - scan shift enable (clock-gate SE), switched by the BIST controller
       between shift and capture; test mode (gates bank read data), static
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``NCHAINS``
     - shift
     - chain ends, stitched in the flow; ``scan_out`` is tied low in the RTL
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1 each
     - core
     - instruction handshake
   * - ``in_op``
     - in
     - 5
     - core
     - opcode
   * - ``in_vd``, ``in_vs1``, ``in_vs2``
     - in
     - 8 each
     - core
     - destination and source registers (masks use bits 2:0)
   * - ``in_vm``, ``in_masked``
     - in
     - 3, 1
     - core
     - predicate mask register and its enable
   * - ``in_scalar_en``, ``in_scalar``
     - in
     - 1, 32
     - core
     - scalar operand in place of ``vs2``
   * - ``in_tag``
     - in
     - 8
     - core
     - returned with a scalar result
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1 each
     - core
     - scalar result handshake
   * - ``out_tag``, ``out_data``, ``out_index``
     - out
     - 8, 32, X
     - core
     - tag, scalar result and lane index of a reduction (0 for ``mpop`` and
       ``mfirst``)
   * - ``core_idle``
     - out
     - 1
     - core
     - no instruction queued or in flight, write buffer empty, bank channel
       idle
   * - ``mp_valid``, ``mp_ready``
     - in, out
     - 1 each
     - mem
     - memory port request handshake
   * - ``mp_write``, ``mp_reg``, ``mp_wmask``
     - in
     - 1, 8, ``LANES``
     - mem
     - write or read, register, lanes written
   * - ``mp_wdata``
     - in
     - W
     - mem
     - write data, lane ``l`` in bits ``32 l + 31`` to ``32 l``
   * - ``mp_rvalid``, ``mp_rdata``
     - out
     - 1, W
     - mem
     - read response, 1 for the ``mem_clk`` cycle that begins on the second
       rising edge after the accepting edge, in request order and with no
       back-pressure
   * - ``cfg_valid``, ``cfg_ready``
     - in, out
     - 1 each
     - cfg
     - configuration request handshake
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 6, 32
     - cfg
     - configuration write or read
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - cfg
     - read response, one ``cfg_clk`` cycle

A transfer takes place on the rising edge of its domain's clock where valid
and ready are both 1. Valid may fall without a transfer, since no ready
depends on its valid. Ports of the mem domain are timed to ``mem_clk``. The
memory port and the instruction stream are not ordered against each other:
software keeps them on different registers or waits for ``core_idle``
between them.

Configuration registers
^^^^^^^^^^^^^^^^^^^^^^^

Registers 0x00 to 0x10 are staged in the cfg domain and take effect in the
core only when 0x11 is written. Unlisted addresses and ``COMMIT`` read as 0,
and a read of ``COMMIT`` commits nothing. Writes to unlisted addresses, to
``ID`` and to 0x20 to 0x23 change nothing.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - address
     - name
     - access
     - content (reset value 0)
   * - 0x00 + k
     - ``KEY[k]``
     - read, write
     - key table entry, ``k`` below ``KEYS``
   * - 0x08 + k
     - ``BOUND[k]``
     - read, write
     - bucket bound, ``k`` below ``BOUNDS``
   * - 0x10
     - ``SCRAMBLE``
     - read, write
     - scramble key ``S``
   * - 0x11
     - ``COMMIT``
     - write
     - copies the staged table into the core
   * - 0x12
     - ``ID``
     - read
     - revision (bits 31:24, 0x01), ``LANES``, ``KEYS``, ``BOUNDS``, ``WBD``
       (bits 23:16, 15:12, 11:8, 7:0)
   * - 0x20
     - ``RETIRED``
     - read
     - instructions retired since the core reset
   * - 0x21
     - ``STALLS``
     - read
     - cycles in which the fetch stage could take the queue head but the
       head waited on the scoreboard
   * - 0x22
     - ``BYPASSES``
     - read
     - bank reads that took at least one lane from the write buffer
   * - 0x23
     - ``OCCUPANCY``
     - read
     - write-buffer entries (3:0), queue entries (5:4), fetch, execute and
       result stage valid (6 to 8), bank request (9)

Reads of 0x20 to 0x23 and the commit cross into the core and back, and
``cfg_ready`` stays low until they have finished. The committed copy in the
core has no reset, so the table is committed once after power-on before
``vkey``, ``vbkt``, ``mkey`` or any bank access. The revision bits come from
tie cells so that a metal change can alter them.

Clocks
^^^^^^

The clock periods are found by the flow. ``mem_clk`` has twice the period of
``core_clk`` and rises with it, so every ``mem_clk`` edge coincides with a
rising edge of ``core_clk``, and paths between the two domains are timed as
synchronous paths of one ``core_clk`` period. ``cfg_clk`` is asynchronous to
both and must have at least four times the period of ``core_clk``, so that
the core captures a request before the next ``cfg_clk`` edge and the
handshake settles within one ``cfg_clk`` cycle after ``rst_cfg``.

.. list-table:: Use of both edges
   :header-rows: 1
   :widths: 14 86

   * - clock
     - registers
   * - ``core_clk``
     - rising: the pipeline, write buffer, mask registers, counters and
       synchroniser; falling: the half-cycle predicate ``predicate_half``
   * - ``mem_clk``
     - rising: request, response and arbitration; falling: the bank launch
       registers (``ce``, ``we``, ``row``, ``wd`` of each bank), which give the
       macro inputs half a cycle of setup and of hold
   * - ``cfg_clk``
     - rising: the staging table, handshake and port; falling:
       ``status_sample``, which takes the core's snapshot half a cycle after
       the synchronised acknowledge

Clock-domain crossings
^^^^^^^^^^^^^^^^^^^^^^

The cfg and core domains exchange one four-phase handshake. ``u_cfg``'s
``request`` passes the kept buffer ``u_cfg.u_keep_req`` and the two-flop
synchroniser ``u_core.sync_req_meta``, ``u_core.sync_req``. The core's
``ack_q`` passes the kept buffer ``u_core.u_keep_ack`` and the synchroniser
``u_cfg.sync_ack_meta``, ``u_cfg.sync_ack``. The cfg side raises the request
only while the synchronised acknowledge is low, and holds the staging table,
``cfg_status`` and ``cfg_status_addr`` stable until the acknowledge has
returned. The core captures on the synchronised request while its
acknowledge is low, and holds ``snapshot`` stable while its acknowledge is
high. The core's synchroniser and acknowledge have no reset, so ``rst_core``
neither ends an acknowledge nor starts a second capture of the same request.
Every other path between ``cfg_clk`` and the core is such quasi-static
data and needs no timing beyond a bound on its delay. There is no multicycle
or false path inside one clock.

Resets
^^^^^^

Each domain has its own synchronous reset, held for at least one cycle of its
clock. No register has an asynchronous reset. While a domain's reset is high,
its ports accept nothing (``in_ready``, ``mp_ready`` and ``cfg_ready`` are low)
and offer nothing (``out_valid``, ``mp_rvalid`` and ``cfg_rvalid`` are low), and
in the first cycle after it falls the ports accept again. After ``rst_mem``
the core's pending bank request is served first, so the memory port can wait
one cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - reset
     - cleared
     - kept
     - seen by the other domains
   * - ``rst_core``
     - queue, pipeline and write buffer (their instructions are lost), mask
       registers (to 0), counters
     - the committed table and scramble key, the configuration handshake,
       the bank contents, a bank access the memory domain has already
       accepted (it completes)
     - the bank request falls; a commit or status read, open or presented
       during the reset, is captured once as without it, and a status read
       returns the counter's value at the capturing edge (0 after a reset
       edge with nothing counted since)
   * - ``rst_mem``
     - arbitration, request and response stages, memory port responses not
       yet given
     - the bank contents; an access launched to the banks before the reset
       completes
     - the core's pending bank request is served again after the reset, so
       no instruction is lost (a repeated write writes the same data)
   * - ``rst_cfg``
     - staging table (to 0), handshake and port state, an open status read
       (no response)
     - the core's committed table and scramble key
     - the request falls and the core's acknowledge follows; a commit cut
       off by the reset may or may not have reached the core

Logic-BIST view
^^^^^^^^^^^^^^^

The scan ports are declared in the RTL and stitched in the flow. Read data of
every bank is ANDed with ``!test_mode`` at the macro output, before any other
use, so the banks' unknown contents never reach a flop in test mode. The clock
gates are ``ICGx1_ASAP7_75t_R`` cells with ``SE`` on ``scan_en``. The kept
cells are marked dont_touch and are never flops.

.. list-table:: Held inputs during logic BIST
   :header-rows: 1
   :widths: 30 12 58

   * - input
     - value
     - reason
   * - ``test_mode``
     - 1
     - gates bank read data
   * - ``rst_core``, ``rst_mem``, ``rst_cfg``
     - 0
     - resets held inactive
   * - every other input except the clocks, ``scan_en`` and ``scan_in``
     - 0
     - the default of the settings
   * - ``scan_en``
     - driven
     - by the BIST controller

The settings file therefore has ``held`` set to
``{test_mode 1 rst_core 0 rst_mem 0 rst_cfg 0}``.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 34 16 50

   * - instance
     - clock
     - registers and enable
   * - ``u_core.u_icg_fetch_a``, ``u_core.u_icg_fetch_b``
     - ``core_clk``
     - first and second operand of the fetch stage, on its bank answer
   * - ``u_core.u_icg_execute``
     - ``core_clk``
     - execute-stage operands, on entry to execute
   * - ``u_core.wb[e].u_icg_entry``
     - ``core_clk``
     - write-buffer entry ``e``, on an enqueue into it or a shift
   * - ``u_core.u_icg_shadow``
     - ``core_clk``
     - committed table and scramble key, on a commit
   * - ``u_mem.u_icg_request``
     - ``mem_clk``
     - write data of the request stage, on a grant
   * - ``u_mem.u_icg_response``
     - ``mem_clk``
     - read response, on a read
   * - ``u_cfg.u_icg_table``
     - ``cfg_clk``
     - staging table, on a write to it or a reset

.. list-table:: Kept cells
   :header-rows: 1
   :widths: 34 22 44

   * - instance
     - cell
     - purpose
   * - ``u_cfg.u_keep_req``
     - ``BUFx2_ASAP7_75t_R``
     - crossing request into the core synchroniser
   * - ``u_core.u_keep_ack``
     - ``BUFx2_ASAP7_75t_R``
     - crossing acknowledge into the cfg synchroniser
   * - ``u_cfg.rev[i].one.u_keep_tie``, ``u_cfg.rev[i].zero.u_keep_tie``
     - ``TIEHIx1``, ``TIELOx1``
     - revision bit ``i`` of the ``ID`` register

The banks are ``u_mem.bank[l].u_ram``. In ``vu_reduced`` every instance name
is prefixed with ``u_vu.``.

Smoke bench
^^^^^^^^^^^

``tests/cases/vu/run.sh`` lints both configurations with
``verilator --lint-only -Wall`` (waivers with reasons in ``lint.vlt``),
builds the bench ``tb/vu_tb.sv`` with Verilator and runs it on the reduced
block in under two minutes. The bench drives the three clocks (``cfg_clk``
at 4.73 times the ``core_clk`` period), random traffic with gaps on the
instruction port, back-pressure on the result port and memory-port traffic
on other registers, and checks every scalar result, every register and mask
register and the status counters against its own model of the
architectural state. Its phases are a configuration check, a load through
the memory port, traffic, back-to-back producer and consumer pairs
(``hazards``), a scramble-key change, and for each domain a reset while idle
with an access in the first cycle after it and a reset in mid-traffic. In
``reset_cfg_commit`` a commit that changes one key but not the scramble key
is cut by ``rst_core`` and ``rst_cfg`` in either order, ``rst_core`` starting
at each core-cycle offset, and the register file, ``vkey``, ``mkey`` and
``vbkt`` must then show the old table or the new one, whole. In
``reset_core_status`` reads of 0x20 to 0x22 are cut by ``rst_core`` at each
core-cycle offset, and each must return the count from before the reset or 0.
Built with ``INTERNAL_PROBES``, as ``run.sh`` builds it, the bench also fails
if ``u_core.snapshot`` changes between the ``cfg_clk`` edge that enters
SAMPLE and the falling edge that samples it. The signoff configurations build
it without the define, because their bench may not reach inside the design.
The configuration port must stay quiet while ``rst_cfg`` is asserted, writes
to read-only or unlisted addresses must change nothing, and a staged table
that was not committed must not reach the core. Every run ends with
``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends it after 1,000,000
core cycles.

The bench takes its core period from ``+period_ns`` (2.0 ns reduced,
1.5 ns full by default), the ``cfg_clk`` ratio from ``+cfg_ratio``, a phase
set from ``+test`` (``all``, ``traffic``, ``hazards``, ``reset_mem``,
``reset_core`` or ``reset_cfg``; another name fails) and a seed offset from
``+seed``. The signoff configurations run it seven times with these
plusargs, the first at the stated ``cfg_clk`` period of four core periods.
A copy of the RTL whose bypass ignores the lane mask must make the bench
fail, and a copy with a dangling signal must fail the lint. ``run.sh full``
runs the same bench on the full block, outside CI.
