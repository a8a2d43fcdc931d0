module vu_tb;
  import vu_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef REDUCED
  localparam int LANES = 2;
  localparam int KEYS = 2;
  localparam int BOUNDS = 2;
  localparam int WBD = 2;
  localparam int NCHAINS = 4;
  localparam real PERIOD_NS = 2.0;
`else
  localparam int LANES = 12;
  localparam int KEYS = 6;
  localparam int BOUNDS = 6;
  localparam int WBD = 4;
  localparam int NCHAINS = 32;
  localparam real PERIOD_NS = 1.5;
`endif
  localparam int LIDX = $clog2(LANES);
  localparam int KIDX = KEYS > 1 ? $clog2(KEYS) : 1;
  localparam logic [EW-1:0] IDENTITY = {8'h01, 8'(LANES), 4'(KEYS), 4'(BOUNDS), 8'(WBD)};
  localparam logic [RIDX-1:0] ZERO_REGISTER = 8'd255;
  localparam real SKEW = 0.1;
  localparam real WATCHDOG_CYCLES = 1_000_000;

  typedef logic [LANES-1:0][EW-1:0] vector_t;
  typedef logic [LANES-1:0] mask_t;

  function automatic real real_plusarg(string name, real value);
    real given;
    if ($value$plusargs({name, "=%f"}, given)) value = given;
    return value;
  endfunction

  // clocks: mem_clk is core_clk divided by two, rising with it
  real period_ns = real_plusarg("period_ns", PERIOD_NS);
  real cfg_ratio = real_plusarg("cfg_ratio", 4.73);
  logic core_clk = 0, mem_clk = 0, cfg_clk = 0;

  initial forever begin
    #(period_ns / 2);
    core_clk = 1;
    mem_clk = !mem_clk;
    #(period_ns / 2);
    core_clk = 0;
  end

  initial forever #(period_ns * cfg_ratio / 2) cfg_clk = !cfg_clk;

  logic rst_core = 1, rst_mem = 1, rst_cfg = 1;
  logic scan_en = 0, test_mode = 0;
  logic [NCHAINS-1:0] scan_in = '0, scan_out;

  logic in_valid = 0, in_ready;
  instr_t in_instr = '0;
  logic out_valid, out_ready = 0;
  logic [7:0] out_tag;
  logic [EW-1:0] out_data;
  logic [LIDX-1:0] out_index;
  logic core_idle;

  logic mp_valid = 0, mp_ready, mp_write = 0, mp_rvalid;
  logic [RIDX-1:0] mp_reg = '0;
  logic [LANES-1:0] mp_wmask = '0;
  logic [LANES*EW-1:0] mp_wdata = '0, mp_rdata;

  logic cfg_valid = 0, cfg_ready, cfg_write = 0, cfg_rvalid;
  logic [5:0] cfg_addr = '0;
  logic [EW-1:0] cfg_wdata = '0, cfg_rdata;

`ifdef REDUCED
  vu_reduced dut (
`else
  vu dut (
`endif
    .core_clk, .mem_clk, .cfg_clk, .rst_core, .rst_mem, .rst_cfg,
    .scan_en, .test_mode, .scan_in, .scan_out,
    .in_valid, .in_ready, .in_op(in_instr.op), .in_vd(in_instr.vd), .in_vs1(in_instr.vs1),
    .in_vs2(in_instr.vs2), .in_vm(in_instr.vm), .in_masked(in_instr.masked),
    .in_scalar_en(in_instr.scalar_en), .in_scalar(in_instr.scalar), .in_tag(in_instr.tag),
    .out_valid, .out_ready, .out_tag, .out_data, .out_index, .core_idle,
    .mp_valid, .mp_ready, .mp_write, .mp_reg, .mp_wmask, .mp_wdata, .mp_rvalid, .mp_rdata,
    .cfg_valid, .cfg_ready, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_rvalid, .cfg_rdata
  );

  // reference model of the architectural state
  vector_t regs [256];
  mask_t masks [NMASK];
  logic [EW-1:0] keys [KEYS];
  logic [EW-1:0] bounds [BOUNDS];
  logic [EW-1:0] staged_keys [KEYS];
  logic [EW-1:0] staged_bounds [BOUNDS];
  logic [EW-1:0] staged_scramble, scramble;
  int unsigned retired;

  typedef struct packed {
    logic [7:0] tag;
    logic [EW-1:0] data;
    logic [LIDX-1:0] index;
  } result_t;

  result_t expected [$];

  int errors = 0;
  int results_checked = 0;
  int phase_errors = 0;
  string phase = "setup";

  function automatic void fail(string message);
    errors++;
    phase_errors++;
    if (phase_errors <= 5) $display("  error in %s at %0t: %s", phase, $time, message);
  endfunction

  function automatic void model_execute(instr_t i);
    mask_t p, m1, m2, lmask, mres;
    vector_t a, b, vres;
    logic [EW+1:0] best;
    logic [EW-1:0] flip, sres;
    logic [LIDX-1:0] sidx;
    int count;

    p = i.masked ? masks[i.vm] : '1;
    a = regs[i.vs1];
    for (int l = 0; l < LANES; l++) b[l] = i.scalar_en ? i.scalar : regs[i.vs2][l];
    m1 = masks[i.vs1[MIDX-1:0]];
    m2 = masks[i.vs2[MIDX-1:0]];
    vres = '0;
    mres = '0;

    for (int l = 0; l < LANES; l++) begin
      logic eq, lt, ltu, found;
      logic [KIDX-1:0] first_key;
      eq = a[l] == b[l];
      lt = $signed(a[l]) < $signed(b[l]);
      ltu = a[l] < b[l];
      found = 0;
      first_key = '0;
      for (int k = KEYS - 1; k >= 0; k--)
        if (a[l] == keys[k]) begin
          found = 1;
          first_key = KIDX'(k);
        end
      count = 0;
      for (int k = 0; k < BOUNDS; k++) if (a[l] >= bounds[k]) count++;
      case (i.op)
        OP_VADD: vres[l] = a[l] + b[l];
        OP_VSUB: vres[l] = a[l] - b[l];
        OP_VAND: vres[l] = a[l] & b[l];
        OP_VOR: vres[l] = a[l] | b[l];
        OP_VXOR: vres[l] = a[l] ^ b[l];
        OP_VMIN: vres[l] = lt ? a[l] : b[l];
        OP_VMAX: vres[l] = lt ? b[l] : a[l];
        OP_VMINU: vres[l] = ltu ? a[l] : b[l];
        OP_VMAXU: vres[l] = ltu ? b[l] : a[l];
        OP_VMERGE: vres[l] = p[l] ? a[l] : b[l];
        OP_VKEY: vres[l] = {found, 31'(first_key)};
        OP_VBKT: vres[l] = EW'(count);
        OP_MSEQ: mres[l] = eq;
        OP_MSNE: mres[l] = !eq;
        OP_MSLT: mres[l] = lt;
        OP_MSLTU: mres[l] = ltu;
        OP_MSLE: mres[l] = lt || eq;
        OP_MSLEU: mres[l] = ltu || eq;
        OP_MKEY: mres[l] = found;
        OP_MAND: mres[l] = m1[l] & m2[l];
        OP_MOR: mres[l] = m1[l] | m2[l];
        OP_MXOR: mres[l] = m1[l] ^ m2[l];
        OP_MANDN: mres[l] = m1[l] & !m2[l];
        default: ;
      endcase
    end

    if (writes_vector(i.op)) begin
      lmask = i.op == OP_VMERGE ? '1 : p;
      for (int l = 0; l < LANES; l++) if (lmask[l]) regs[i.vd][l] = vres[l];
    end
    if (writes_mask(i.op)) masks[i.vd[MIDX-1:0]] = mres & p;

    if (writes_scalar(i.op)) begin
      sidx = '0;
      if (i.op == OP_MPOP) begin
        sres = '0;
        for (int l = 0; l < LANES; l++) sres += EW'(m1[l] & p[l]);
      end else if (i.op == OP_MFIRST) begin
        sres = '1;
        for (int l = LANES - 1; l >= 0; l--) if (m1[l] & p[l]) sres = EW'(l);
      end else begin
        flip = '0;
        if (i.op == OP_RMIN || i.op == OP_RMAX) flip[EW-1] = 1;
        if (i.op == OP_RMAX || i.op == OP_RMAXU) flip = ~flip;
        best = {2'b11, {EW{1'b1}}};
        for (int l = 0; l < LANES; l++) begin
          logic [EW+1:0] key;
          key = p[l] ? {2'b00, a[l] ^ flip} : {2'b01, {EW{1'b1}}};
          if (key < best) begin
            best = key;
            sidx = LIDX'(l);
          end
        end
        sres = best[EW-1:0] ^ flip;
      end
      expected.push_back('{tag: i.tag, data: sres, index: sidx});
    end
    retired++;
  endfunction

  // value pools make equal elements and key hits common
  logic [EW-1:0] pool [16];

  function automatic logic [EW-1:0] random_word();
    case ($urandom_range(0, 3))
      0: return pool[$urandom_range(0, 15)];
      1: return $urandom_range(0, 40);
      default: return $urandom();
    endcase
  endfunction

  function automatic vector_t random_vector();
    vector_t v;
    for (int l = 0; l < LANES; l++) v[l] = random_word();
    return v;
  endfunction

  int unsigned next_tag = 0;
  int source_low = 0, source_high = 99, dest_low = 0, dest_high = 99;

  function automatic instr_t random_instr();
    instr_t i;
    i.op = 5'($urandom_range(0, 31));
    i.vd = 8'($urandom_range(dest_low, dest_high));
    i.vs1 = 8'($urandom_range(source_low, source_high));
    i.vs2 = 8'($urandom_range(source_low, source_high));
    // reuse recent registers to raise hazards and bypasses
    if ($urandom_range(0, 2) == 0) i.vs1 = 8'($urandom_range(dest_low, dest_low + 3));
    if ($urandom_range(0, 2) == 0) i.vs2 = 8'($urandom_range(dest_low, dest_low + 3));
    if ($urandom_range(0, 2) == 0) i.vd = 8'($urandom_range(dest_low, dest_low + 3));
    i.vm = 3'($urandom_range(0, 7));
    i.masked = $urandom_range(0, 1);
    i.scalar_en = $urandom_range(0, 3) == 0;
    i.scalar = random_word();
    i.tag = 8'(next_tag);
    next_tag++;
    return i;
  endfunction

  int traffic_count;
  int unsigned seed;
  string test = "all";

  function automatic bit selected(string name);
    return test == "all" || test == name;
  endfunction

  // instruction port
  int gap_max = 3;
  bit stop_traffic = 0;

  task automatic send_instr(instr_t i, int timeout = 20000);
    int waited = 0;
    #(SKEW);
    in_valid = 1;
    in_instr = i;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail("instruction port stalled");
        break;
      end
    end while (!in_ready);
    if (in_ready) model_execute(i);
    #(SKEW);
    in_valid = 0;
  endtask

  task automatic run_traffic(int count);
    for (int n = 0; n < count && !stop_traffic; n++) begin
      repeat ($urandom_range(0, gap_max)) @(posedge core_clk);
      send_instr(random_instr());
    end
  endtask

  // instruction traffic beside the main sequence
  int traffic_request = 0;

  initial forever begin
    wait (traffic_request != 0);
    run_traffic(traffic_request);
    traffic_request = 0;
  end

  task automatic start_traffic(int count);
    traffic_request = count;
  endtask

  task automatic finish_traffic();
    wait (traffic_request == 0);
  endtask

  // result port with random back-pressure
  int ready_percent = 70;

  bit instruction_taken = 0;

  always @(posedge core_clk) begin
    if (out_valid && out_ready) begin
      if (expected.size() == 0) fail($sformatf("unexpected result tag %0d", out_tag));
      else begin
        result_t e;
        e = expected.pop_front();
        results_checked++;
        if (e.tag != out_tag || e.data != out_data || e.index != out_index)
          fail($sformatf("result tag %0d data %h index %0d, expected tag %0d data %h index %0d",
                         out_tag, out_data, out_index, e.tag, e.data, e.index));
      end
    end
    if (rst_core && out_valid) fail("result offered during core reset");
    if (rst_core && in_ready) fail("instruction port ready during core reset");
    if (instruction_taken && core_idle) fail("core idle with an instruction queued");
    instruction_taken <= in_valid && in_ready;
    out_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // memory port
  typedef struct {
    logic [RIDX-1:0] register;
    vector_t data;
    bit check;
  } read_t;

  read_t port_reads [$];
  vector_t last_read;
  int port_wait;

  always @(posedge mem_clk) begin
    if (mp_rvalid) begin
      if (port_reads.size() == 0) fail("unexpected memory port response");
      else begin
        read_t r;
        r = port_reads.pop_front();
        last_read = mp_rdata;
        if (r.check && mp_rdata != r.data)
          fail($sformatf("register %0d read %h, expected %h", r.register, mp_rdata, r.data));
      end
    end
    if (rst_mem && (mp_ready || mp_rvalid)) fail("memory port active during memory reset");
  end

  task automatic port_access(bit write, logic [RIDX-1:0] register, mask_t wmask, vector_t data,
                             bit check = 1, bit update = 1);
    int waited = 0;
    #(SKEW);
    mp_valid = 1;
    mp_write = write;
    mp_reg = register;
    mp_wmask = wmask;
    mp_wdata = data;
    do begin
      @(posedge mem_clk);
      waited++;
      if (waited > 20000) begin
        fail("memory port stalled");
        break;
      end
    end while (!mp_ready);
    port_wait = waited;
    if (mp_ready) begin
      if (write) begin
        if (update) for (int l = 0; l < LANES; l++) if (wmask[l]) regs[register][l] = data[l];
      end else begin
        port_reads.push_back('{register: register, data: regs[register], check: check});
      end
    end
    #(SKEW);
    mp_valid = 0;
  endtask

  task automatic port_drain();
    int waited = 0;
    while (port_reads.size() != 0 && waited < 1000) begin
      @(posedge mem_clk);
      waited++;
    end
    if (port_reads.size() != 0) fail("memory port response missing");
  endtask

  task automatic compare_registers(int low, int high);
    for (int r = low; r <= high; r++) port_access(0, 8'(r), '0, '0);
    port_drain();
  endtask

  task automatic adopt_registers(int low, int high);
    for (int r = low; r <= high; r++) begin
      port_access(0, 8'(r), '0, '0, 0);
      port_drain();
      regs[r] = last_read;
    end
  endtask

  // configuration port
  task automatic cfg_access(bit write, logic [5:0] addr, logic [EW-1:0] data, output logic [EW-1:0] rdata,
                            input bit expect_response = 1);
    int waited = 0;
    #(SKEW);
    cfg_valid = 1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 200) begin
        fail("configuration port stalled");
        break;
      end
    end while (!cfg_ready);
    #(SKEW);
    cfg_valid = 0;
    rdata = 'x;
    if (!write && expect_response) begin
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (!cfg_rvalid && waited < 200);
      if (!cfg_rvalid) fail("configuration read not answered");
      rdata = cfg_rdata;
    end
  endtask

  task automatic cfg_write_word(logic [5:0] addr, logic [EW-1:0] data);
    logic [EW-1:0] unused;
    cfg_access(1, addr, data, unused);
    if (addr < 6'(KEYS)) staged_keys[addr] = data;
    if (addr >= 6'h08 && addr < 6'h08 + 6'(BOUNDS)) staged_bounds[addr-6'h08] = data;
    if (addr == 6'h10) staged_scramble = data;
  endtask

  task automatic cfg_commit();
    logic [EW-1:0] unused;
    cfg_access(1, 6'h11, 0, unused);
    // the commit completes before the port is ready again
    wait_cfg_ready();
    for (int k = 0; k < KEYS; k++) keys[k] = staged_keys[k];
    for (int k = 0; k < BOUNDS; k++) bounds[k] = staged_bounds[k];
    scramble = staged_scramble;
  endtask

  task automatic wait_cfg_ready();
    int waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!cfg_ready && waited < 200);
    if (!cfg_ready) fail("configuration port not ready");
  endtask

  task automatic cfg_check(logic [5:0] addr, logic [EW-1:0] value, string what);
    logic [EW-1:0] data;
    cfg_access(0, addr, 0, data);
    if (data !== value) fail($sformatf("%s read %h, expected %h", what, data, value));
  endtask

  // writes to read-only and unlisted addresses change nothing and are not answered
  task automatic ignored_writes();
    logic [5:0] addresses [9] = '{6'h12, 6'h20, 6'h21, 6'h22, 6'h23, 6'(KEYS), 6'h08 + 6'(BOUNDS), 6'h13, 6'h3f};
    logic [EW-1:0] unused;
    foreach (addresses[a]) begin
      cfg_access(1, addresses[a], $urandom(), unused);
      repeat (10) begin
        @(posedge cfg_clk);
        if (cfg_rvalid) fail($sformatf("write to address %h answered", addresses[a]));
      end
    end
    for (int a = 5; a < 9; a++) cfg_check(addresses[a], 0, "unlisted address");
    cfg_check(6'h12, IDENTITY, "identity after writes");
  endtask

  task automatic configure(bit randomise);
    for (int k = 0; k < KEYS; k++) cfg_write_word(6'(k), randomise ? pool[$urandom_range(0, 15)] : 0);
    for (int k = 0; k < BOUNDS; k++) cfg_write_word(6'h08 + 6'(k), randomise ? random_word() : 0);
    cfg_write_word(6'h10, randomise ? $urandom() : 0);
    cfg_commit();
  endtask

  task automatic wait_idle(int timeout = 200000);
    int quiet = 0, waited = 0;
    while (quiet < 8 && waited < timeout) begin
      @(posedge core_clk);
      waited++;
      quiet = core_idle && !in_valid ? quiet + 1 : 0;
    end
    if (quiet < 8) fail("core did not become idle");
    if (expected.size() != 0) fail($sformatf("%0d results missing", expected.size()));
  endtask

  task automatic check_masks();
    // every mask register read back through a population count and find-first
    instr_t i;
    for (int m = 0; m < NMASK; m++) begin
      i = '0;
      i.op = m % 2 ? OP_MFIRST : OP_MPOP;
      i.vs1 = 8'(m);
      i.tag = 8'(next_tag++);
      send_instr(i);
    end
    wait_idle();
  endtask

  task automatic begin_phase(string name);
    phase = name;
    phase_errors = 0;
  endtask

  task automatic end_phase();
    if (phase_errors == 0) $display("PASS %s", phase);
    else $display("FAIL %s: %0d errors", phase, phase_errors);
  endtask

  // rst_core high at the given number of core edges, after skipping offset edges
  task automatic reset_core_at(int offset, int cycles);
    repeat (offset) @(posedge core_clk);
    #(SKEW) rst_core = 1;
    repeat (cycles) @(posedge core_clk);
    #(SKEW) rst_core = 0;
    expected.delete();
    for (int m = 0; m < NMASK; m++) masks[m] = '0;
    retired = 0;
  endtask

  task automatic pulse_reset_core(int cycles);
    reset_core_at(1, cycles);
  endtask

  task automatic reset_cfg_at(int offset, int cycles);
    repeat (offset) @(posedge cfg_clk);
    #(SKEW) rst_cfg = 1;
    repeat (cycles) @(posedge cfg_clk);
    #(SKEW) rst_cfg = 0;
    for (int k = 0; k < KEYS; k++) staged_keys[k] = 0;
    for (int k = 0; k < BOUNDS; k++) staged_bounds[k] = 0;
    staged_scramble = 0;
  endtask

  task automatic pulse_reset_mem(int cycles);
    @(posedge mem_clk);
    #(SKEW) rst_mem = 1;
    repeat (cycles) @(posedge mem_clk);
    #(SKEW) rst_mem = 0;
    port_reads.delete();
  endtask

  task automatic status_check(string what);
    cfg_check(6'h20, retired, {what, " retired count"});
  endtask

  task automatic port_traffic(int count);
    int r;
    for (int n = 0; n < count; n++) begin
      r = $urandom_range(100, 199);
      if ($urandom_range(0, 1)) port_access(1, 8'(r), mask_t'($urandom()), random_vector());
      else port_access(0, 8'(r), '0, '0);
      repeat ($urandom_range(0, 6)) @(posedge mem_clk);
    end
    port_drain();
  endtask

  task automatic mem_resets_in_traffic();
    repeat ($urandom_range(200, 400)) @(posedge mem_clk);
    pulse_reset_mem(3);
    repeat ($urandom_range(50, 150)) @(posedge mem_clk);
    pulse_reset_mem(1);
  endtask

  task automatic core_reset_in_traffic();
    repeat ($urandom_range(300, 900)) @(posedge core_clk);
    // stop feeding, then reset while the pipeline and write buffer are busy
    stop_traffic = 1;
    while (in_valid) @(posedge core_clk);
    if (core_idle) fail("core idle when the reset was applied");
    pulse_reset_core(2);
  endtask

  task automatic cfg_resets_in_traffic();
    logic [EW-1:0] word;
    for (int n = 0; n < 6; n++) begin
      // a status read cut off by a reset, then a full read and commit
      cfg_access(0, 6'h20 + 6'($urandom_range(0, 3)), 0, word, 0);
      repeat (n % 3) @(posedge cfg_clk);
      #(SKEW) rst_cfg = 1;
      @(posedge cfg_clk);
      #(SKEW) rst_cfg = 0;
      // restage the committed values, so a cut-off commit changes nothing
      for (int k = 0; k < KEYS; k++) cfg_write_word(6'(k), keys[k]);
      for (int k = 0; k < BOUNDS; k++) cfg_write_word(6'h08 + 6'(k), bounds[k]);
      cfg_write_word(6'h10, scramble);
      cfg_commit();
      cfg_access(0, 6'h23, 0, word);
    end
  endtask

  always @(posedge cfg_clk)
    if (rst_cfg && (cfg_ready || cfg_rvalid)) fail("configuration port active during configuration reset");

`ifdef INTERNAL_PROBES
`ifdef REDUCED
`define VU_INSIDE dut.u_vu
`else
`define VU_INSIDE dut
`endif
  // status_sample takes snapshot on the falling cfg_clk edge in SAMPLE, so
  // snapshot must hold from the rising edge that entered SAMPLE until then
  localparam logic [1:0] SAMPLE_STATE = 2'd2;
  realtime cfg_rise = 0, snapshot_moved = -1, cfg_fall;
  int samples_watched = 0;

  always @(posedge cfg_clk) cfg_rise = $realtime;

  // a level-sensitive always block is combinational logic to Verilator, so
  // the change is waited on in a process
  initial forever begin
    @(`VU_INSIDE.u_core.snapshot);
    snapshot_moved = $realtime;
  end

  always @(negedge cfg_clk)
    if (`VU_INSIDE.u_cfg.state == SAMPLE_STATE) begin
      cfg_fall = $realtime;
      // a change on the sampling edge itself is recorded later in the same time step
      #(SKEW / 2);
      samples_watched++;
      if (snapshot_moved >= cfg_rise && snapshot_moved <= cfg_fall)
        fail($sformatf("snapshot changed at %0.3f ns, between the SAMPLE edge at %0.3f ns and its sample at %0.3f ns",
                       snapshot_moved, cfg_rise, cfg_fall));
    end
`endif

  // watchdog
  initial begin
    #(WATCHDOG_CYCLES * period_ns);
    $display("FAIL %s: simulation time limit", phase);
    $display("BENCH FAIL: simulation time limit");
    $finish;
  end

  task automatic phase_traffic();
    begin_phase("traffic");
    // instruction traffic with stalls, and memory port traffic on other registers
    start_traffic(traffic_count);
    port_traffic(traffic_count / 4);
    finish_traffic();
    wait_idle();
    check_masks();
    compare_registers(0, 255);
    status_check("traffic");
    // the traffic must reach the scoreboard stall and the bypass paths
    begin
      logic [EW-1:0] stalls, bypasses;
      cfg_access(0, 6'h21, 0, stalls);
      cfg_access(0, 6'h22, 0, bypasses);
      $display("  traffic: %0d instructions retired, %0d stall cycles, %0d bypassed reads, %0d results checked",
               retired, stalls, bypasses, results_checked);
      if (stalls == 0) fail("no scoreboard stall in traffic");
      if (bypasses == 0) fail("no write-buffer bypass in traffic");
    end
    status_held();
    end_phase();
  endtask

  // the count is captured within three core cycles of the accept, so an
  // instruction sent four cycles later must not show in the response
  task automatic status_held();
    instr_t i;
    int unsigned captured;
    int waited = 0;
    wait_idle();
    captured = retired;
    #(SKEW);
    cfg_valid = 1;
    cfg_write = 0;
    cfg_addr = 6'h20;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!cfg_ready && waited < 200);
    #(SKEW) cfg_valid = 0;
    repeat (4) @(posedge core_clk);
    i = '0;
    i.op = OP_MAND;
    i.tag = 8'(next_tag++);
    send_instr(i);
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!cfg_rvalid && waited < 200);
    if (!cfg_rvalid) fail("status read not answered");
    else if (cfg_rdata != captured) fail($sformatf("retired count read %0d, captured as %0d", cfg_rdata, captured));
    wait_idle();
    status_check("after the held status read");
  endtask

  task automatic phase_scramble();
    begin_phase("scramble");
    // a new key changes the bank image, so the register file is reloaded under it
    configure(1);
    for (int r = 0; r < 256; r++) port_access(1, 8'(r), '1, random_vector());
    compare_registers(0, 255);
    run_traffic(traffic_count / 4);
    wait_idle();
    compare_registers(0, 99);
    end_phase();
  endtask

  // back-to-back pairs, the second reading what the first writes, some behind a full write buffer
  task automatic hazard_pair();
    instr_t producer, consumer, check;
    repeat ($urandom_range(0, WBD + 1)) begin
      instr_t filler;
      filler = random_instr();
      filler.op = 5'($urandom_range(OP_VADD, OP_VBKT));
      send_instr(filler);
    end

    producer = random_instr();
    consumer = random_instr();
    if ($urandom_range(0, 1)) begin
      producer.op = 5'($urandom_range(OP_VADD, OP_VBKT));
      if ($urandom_range(0, 1)) begin
        // a key or bound in every lane, so that a key or bucket lookup sees the new value
        producer.op = OP_VOR;
        producer.vs1 = ZERO_REGISTER;
        producer.masked = 0;
        producer.scalar_en = 1;
        producer.scalar = $urandom_range(0, 1) ? keys[$urandom_range(0, KEYS - 1)] : bounds[$urandom_range(0, BOUNDS - 1)];
        case ($urandom_range(0, 2))
          0: consumer.op = OP_VKEY;
          1: consumer.op = OP_MKEY;
          default: consumer.op = OP_VBKT;
        endcase
        consumer.vs1 = producer.vd;
      end else if ($urandom_range(0, 1)) begin
        consumer.vs1 = producer.vd;
      end else begin
        consumer.vs2 = producer.vd;
        consumer.scalar_en = 0;
      end
    end else begin
      producer.op = 5'($urandom_range(OP_MSEQ, OP_MANDN));
      if ($urandom_range(0, 1)) begin
        // all ones, or all zeros over a mask of all ones, so that the mask changes
        producer.op = masks[producer.vd[MIDX-1:0]] == '1 ? OP_MSNE : OP_MSEQ;
        producer.vs1 = ZERO_REGISTER;
        producer.masked = 0;
        producer.scalar_en = 1;
        producer.scalar = 0;
      end
      case ($urandom_range(0, 2))
        0: begin
          consumer.masked = 1;
          consumer.vm = producer.vd[MIDX-1:0];
        end
        1: begin
          case ($urandom_range(0, 2))
            0: consumer.op = OP_MPOP;
            1: consumer.op = OP_MFIRST;
            default: consumer.op = 5'($urandom_range(OP_MAND, OP_MANDN));
          endcase
          consumer.vs1 = producer.vd;
        end
        default: begin
          consumer.op = 5'($urandom_range(OP_MAND, OP_MANDN));
          consumer.vs2 = producer.vd;
        end
      endcase
    end
    send_instr(producer);
    send_instr(consumer);

    // read the result back before anything overwrites it
    if (writes_mask(consumer.op)) begin
      check = '0;
      check.vs1 = 8'(consumer.vd[MIDX-1:0]);
      check.op = OP_MPOP;
      check.tag = 8'(next_tag++);
      send_instr(check);
      check.op = OP_MFIRST;
      check.tag = 8'(next_tag++);
      send_instr(check);
    end
    wait_idle();
    if (writes_vector(consumer.op)) compare_registers(consumer.vd, consumer.vd);
  endtask

  task automatic phase_hazards();
    begin_phase("hazards");
    port_access(1, ZERO_REGISTER, '1, '0);
    for (int n = 0; n < traffic_count / 5; n++) hazard_pair();
    check_masks();
    compare_registers(0, 255);
    status_check("hazards");
    end_phase();
  endtask

  task automatic phase_reset_mem_idle();
    begin_phase("reset_mem_idle");
    @(posedge mem_clk);
    #(SKEW);
    rst_mem = 1;
    mp_valid = 1;
    mp_write = 0;
    repeat (3) @(posedge mem_clk);
    #(SKEW) rst_mem = 0;
    // access in the first cycle after the reset
    port_access(0, 8'd7, '0, '0);
    if (port_wait != 1) fail("memory port read not accepted in the first cycle after reset");
    port_drain();
    compare_registers(0, 255);
    end_phase();
  endtask

  task automatic phase_reset_mem_traffic();
    begin_phase("reset_mem_traffic");
    start_traffic(traffic_count / 2);
    mem_resets_in_traffic();
    finish_traffic();
    wait_idle();
    compare_registers(0, 255);
    check_masks();
    status_check("after memory resets");
    end_phase();
  endtask

  task automatic phase_reset_core_idle();
    instr_t first;
    vector_t key_lanes;
    begin_phase("reset_core_idle");
    for (int m = 0; m < NMASK; m++) begin
      instr_t i;
      i = '0;
      i.op = OP_MSLTU;
      i.vd = 8'(m);
      i.vs1 = 8'(m);
      i.vs2 = 8'(m + 1);
      i.tag = 8'(next_tag++);
      send_instr(i);
    end
    wait_idle();

    // a table staged but not committed must not reach the core through the reset
    cfg_commit();
    for (int l = 0; l < LANES; l++) key_lanes[l] = keys[l % KEYS];
    port_access(1, 8'd21, '1, key_lanes);
    for (int k = 0; k < KEYS; k++) cfg_write_word(6'(k), ~keys[k]);

    pulse_reset_core(3);
    // access in the first cycle after the reset, with the configuration kept
    first = '0;
    first.op = OP_VKEY;
    first.vd = 8'd20;
    first.vs1 = 8'd21;
    first.tag = 8'(next_tag++);
    in_valid = 1;
    in_instr = first;
    @(posedge core_clk);
    if (!in_ready) fail("instruction not accepted in the first cycle after reset");
    else model_execute(first);
    #(SKEW) in_valid = 0;
    wait_idle();
    check_masks();
    status_check("after core reset");
    // nothing since the reset has waited on the scoreboard or found its data in the write buffer
    cfg_check(6'h21, 0, "stall count after core reset");
    cfg_check(6'h22, 0, "bypass count after core reset");
    compare_registers(0, 255);
    end_phase();
  endtask

  task automatic phase_reset_core_traffic();
    begin_phase("reset_core_traffic");
    // results of instructions cut off by the reset land only in the scratch registers
    dest_low = 200;
    dest_high = 255;
    source_low = 0;
    source_high = 255;
    start_traffic(traffic_count);
    core_reset_in_traffic();
    finish_traffic();
    stop_traffic = 0;
    wait_idle();
    adopt_registers(200, 255);
    compare_registers(0, 199);
    check_masks();
    run_traffic(traffic_count / 4);
    wait_idle();
    compare_registers(0, 255);
    status_check("after core reset in traffic");
    dest_low = 0;
    dest_high = 99;
    source_high = 99;
    end_phase();
  endtask

  task automatic phase_reset_cfg_idle();
    int waited = 0;
    begin_phase("reset_cfg_idle");
    @(posedge cfg_clk);
    #(SKEW) rst_cfg = 1;
    repeat (2) @(posedge cfg_clk);
    #(SKEW) rst_cfg = 0;
    for (int k = 0; k < KEYS; k++) staged_keys[k] = 0;
    for (int k = 0; k < BOUNDS; k++) staged_bounds[k] = 0;
    staged_scramble = 0;
    // access in the first cycle after the reset
    cfg_valid = 1;
    cfg_write = 0;
    cfg_addr = 6'h12;
    @(posedge cfg_clk);
    if (!cfg_ready) fail("configuration read not accepted in the first cycle after reset");
    #(SKEW) cfg_valid = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!cfg_rvalid && waited < 200);
    if (!cfg_rvalid) fail("identity read after reset not answered");
    else if (cfg_rdata != IDENTITY) fail("identity read after reset");
    for (int k = 0; k < KEYS; k++) cfg_check(6'(k), 0, "key after reset");
    for (int k = 0; k < BOUNDS; k++) cfg_check(6'h08 + 6'(k), 0, "bound after reset");
    cfg_check(6'h10, 0, "scramble key after reset");
    // the core keeps its committed configuration
    run_traffic(traffic_count / 4);
    wait_idle();
    compare_registers(0, 99);
    end_phase();
  endtask

  task automatic phase_reset_cfg_traffic();
    begin_phase("reset_cfg_traffic");
    start_traffic(traffic_count / 2);
    cfg_resets_in_traffic();
    finish_traffic();
    wait_idle();
    compare_registers(0, 255);
    status_check("after configuration resets");
    end_phase();
  endtask

  // operands of the table checks
  localparam logic [RIDX-1:0] KEY_LANES = 8'd80;
  localparam logic [RIDX-1:0] NEW_KEY = 8'd81;
  localparam logic [RIDX-1:0] BOUND_LANES = 8'd82;
  localparam logic [RIDX-1:0] BELOW_BOUNDS = 8'd83;
  localparam logic [RIDX-1:0] KEY_FOUND = 8'd84;

  function automatic logic [EW-1:0] unused_key();
    logic [EW-1:0] value;
    bit taken;
    do begin
      value = $urandom();
      taken = value == 0;
      for (int k = 0; k < KEYS; k++) if (value == keys[k] || value == staged_keys[k]) taken = 1;
    end while (taken);
    return value;
  endfunction

  function automatic instr_t table_instr(logic [4:0] op, logic [RIDX-1:0] destination, logic [RIDX-1:0] source);
    instr_t i;
    i = '0;
    i.op = op;
    i.vd = destination;
    i.vs1 = source;
    i.tag = 8'(next_tag++);
    return i;
  endfunction

  // the model's table staged, with key changed set to value
  task automatic stage_table(int changed, logic [EW-1:0] value);
    logic [5:0] addr;
    logic [EW-1:0] data;
    for (int a = 0; a <= KEYS + BOUNDS; a++) begin
      if (a < KEYS) begin
        addr = 6'(a);
        data = a == changed ? value : keys[a];
      end else if (a < KEYS + BOUNDS) begin
        addr = 6'h08 + 6'(a - KEYS);
        data = bounds[a - KEYS];
      end else begin
        addr = 6'h10;
        data = scramble;
      end
      cfg_write_word(addr, data);
    end
  endtask

  // a commit that changes one key, cut by rst_core and rst_cfg in either order
  task automatic commit_across_resets(int target, int offset, int changed, output bit took_new, output bit failed);
    logic [EW-1:0] fresh, unused;
    vector_t operands [4], found_new;
    int errors_before = phase_errors;

    // the lookup of the new key tells the two tables apart, then every key and bound of that table is used
    logic [4:0] ops [7] = '{OP_VKEY, OP_VKEY, OP_VKEY, OP_MKEY, OP_MKEY, OP_VBKT, OP_VBKT};
    logic [RIDX-1:0] destinations [7] = '{KEY_FOUND, 8'd85, 8'd86, 8'd6, 8'd7, 8'd87, 8'd88};
    logic [RIDX-1:0] sources [7] = '{NEW_KEY, KEY_LANES, NEW_KEY, KEY_LANES, NEW_KEY, BOUND_LANES, BELOW_BOUNDS};

    fresh = unused_key();
    for (int l = 0; l < LANES; l++) begin
      operands[0][l] = keys[l % KEYS];
      operands[1][l] = fresh;
      operands[2][l] = bounds[l % BOUNDS];
      operands[3][l] = bounds[l % BOUNDS] - 1;
    end
    for (int n = 0; n < 4; n++) port_access(1, KEY_LANES + 8'(n), '1, operands[n]);

    stage_table(changed, fresh);
    cfg_access(1, 6'h11, 0, unused);
    fork
      reset_core_at(offset, 2);
      reset_cfg_at(target - 1, 1);
    join
    wait_cfg_ready();
    wait_idle();

    for (int n = 0; n < 7; n++) begin
      send_instr(table_instr(ops[n], destinations[n], sources[n]));
      if (n == 0) begin
        wait_idle();
        adopt_registers(KEY_FOUND, KEY_FOUND);
        for (int l = 0; l < LANES; l++) found_new[l] = {1'b1, 31'(changed)};
        took_new = regs[KEY_FOUND] == found_new;
        if (took_new) keys[changed] = fresh;
        else if (regs[KEY_FOUND] != '0)
          fail($sformatf("lookup of the new key gave %h, from neither table", regs[KEY_FOUND]));
      end
    end
    wait_idle();

    // both tables have the same scramble key, so the register file reads back unchanged
    compare_registers(70, 88);
    check_masks();
    failed = phase_errors != errors_before;
    if (failed)
      $display("  failed with rst_cfg at cfg edge %0d and rst_core from core edge %0d after the commit",
               target, offset + 1);
  endtask

  task automatic phase_reset_cfg_commit();
    bit took_new, failed = 1;
    int cases = 0, new_tables = 0;
    begin_phase("reset_cfg_commit");

    // distinct keys under a new scramble key, committed at the first offset
    for (int k = 0; k < KEYS; k++) begin
      keys[k] = 0;
      staged_keys[k] = 0;
    end
    for (int k = 0; k < KEYS; k++) keys[k] = unused_key();
    for (int k = 0; k < BOUNDS; k++) bounds[k] = random_word();
    scramble = 32'h9fd2_63e0;
    for (int l = 0; l < LANES; l++) regs[70][l] = 6;

    // rst_core swept from the commit past the cfg edge of rst_cfg
    for (int target = 1; target <= 2; target++)
      for (int offset = 0; offset <= int'($ceil(target * cfg_ratio)) + 3; offset++) begin
        // the model's table committed and the register file reloaded, at the start and after a failure
        if (failed) begin
          stage_table(KEYS, 0);
          cfg_commit();
          for (int r = 0; r < 256; r++) port_access(1, 8'(r), '1, regs[r]);
        end
        commit_across_resets(target, offset, cases % KEYS, took_new, failed);
        cases++;
        new_tables += took_new;
      end
    $display("  reset_cfg_commit: %0d commits cut by both resets, %0d took the new table", cases, new_tables);
    compare_registers(0, 255);
    status_check("after the commits");
    end_phase();
  endtask

  // a status read cut by rst_core answers the count from before the reset or the one captured after it
  task automatic status_across_reset(logic [5:0] addr, int offset, int cycles, inout int answered);
    logic [EW-1:0] previous, answer;
    bit seen = 0;
    int waited = 0;
    int errors_before = phase_errors;

    // six instructions: pairs that wait on the scoreboard, and two independent
    // fetches that keep the second result in the write buffer for the fifth
    logic [RIDX-1:0] sources [6] = '{8'd90, 8'd91, 8'd93, 8'd94, 8'd92, 8'd95};
    for (int n = 0; n < 6; n++) begin
      instr_t i;
      i = table_instr(OP_VADD, 8'(91 + n), sources[n]);
      i.vs2 = sources[n];
      send_instr(i);
    end
    wait_idle();
    cfg_access(0, addr, 0, previous);
    if (addr == 6'h20 && previous != retired) fail($sformatf("retired count read %0d, expected %0d", previous, retired));
    if (previous == 0) fail($sformatf("status register %h is 0 before the reset", addr));

    cfg_access(0, addr, 0, answer, 0);
    fork
      reset_core_at(offset, cycles);
      begin
        do begin
          @(posedge cfg_clk);
          waited++;
        end while (!cfg_rvalid && waited < 200);
        seen = cfg_rvalid;
        answer = cfg_rdata;
      end
    join
    wait_idle();
    if (!seen) fail($sformatf("status read of %h not answered across a core reset", addr));
    else begin
      answered++;
      if (answer != previous && answer != 0)
        fail($sformatf("status register %h read %h, expected %h or 0", addr, answer, previous));
    end
    if (phase_errors != errors_before)
      $display("  failed with rst_core from core edge %0d for %0d cycles after the read of %h", offset + 1, cycles, addr);
  endtask

  task automatic phase_reset_core_status();
    int answered = 0;
`ifdef INTERNAL_PROBES
    int watched = samples_watched;
`endif
    begin_phase("reset_core_status");
    // rst_core swept from the accept of the read past its answer
    for (int cycles = 1; cycles <= 6; cycles += 5)
      for (int offset = 0; offset <= int'($ceil(4 * cfg_ratio)) + 2; offset++)
        for (int a = 0; a < 3; a++) status_across_reset(6'h20 + 6'(a), offset, cycles, answered);
`ifdef INTERNAL_PROBES
    // the probe must have watched the sample of every answered read, plus the counters read before them
    if (samples_watched - watched != 2 * answered)
      fail($sformatf("%0d samples watched for %0d status reads", samples_watched - watched, 2 * answered));
`endif
    compare_registers(90, 96);
    status_check("after the status reads");
    end_phase();
  endtask

  initial begin
`ifdef REDUCED
    traffic_count = 1500;
`else
    traffic_count = 600;
`endif
    if ($value$plusargs("count=%d", traffic_count)) ;
    if ($value$plusargs("test=%s", test)) ;
    // +seed moves the stream that +verilator+seed starts
    if ($value$plusargs("seed=%d", seed)) void'($urandom($urandom() ^ seed));
    for (int p = 0; p < 16; p++) pool[p] = $urandom();
    pool[0] = 0;
    pool[1] = '1;
    pool[2] = 32'h8000_0000;
    pool[3] = 32'h7fff_ffff;
    for (int r = 0; r < 256; r++) regs[r] = '0;
    for (int m = 0; m < NMASK; m++) masks[m] = '0;
    for (int k = 0; k < KEYS; k++) staged_keys[k] = 0;
    for (int k = 0; k < BOUNDS; k++) staged_bounds[k] = 0;
    staged_scramble = 0;
    scramble = 0;
    retired = 0;

    // power-on reset of every domain
    repeat (4) @(posedge cfg_clk);
    #(SKEW) rst_cfg = 0;
    @(posedge mem_clk);
    #(SKEW) rst_mem = 0;
    @(posedge core_clk);
    #(SKEW) rst_core = 0;

    begin_phase("config");
    if (!(test inside {"all", "traffic", "hazards", "reset_mem", "reset_core", "reset_cfg"}))
      fail($sformatf("no test named %s", test));
    cfg_check(6'h12, IDENTITY, "identity");
    configure(1);
    for (int k = 0; k < KEYS; k++) cfg_check(6'(k), staged_keys[k], "key");
    for (int k = 0; k < BOUNDS; k++) cfg_check(6'h08 + 6'(k), staged_bounds[k], "bound");
    cfg_check(6'h10, staged_scramble, "scramble key");
    ignored_writes();
    end_phase();

    begin_phase("load");
    for (int r = 0; r < 256; r++) port_access(1, 8'(r), '1, random_vector());
    for (int r = 0; r < 20; r++) port_access(1, 8'($urandom_range(0, 255)), mask_t'($urandom()), random_vector());
    compare_registers(0, 255);
    end_phase();

    if (selected("traffic")) begin
      phase_traffic();
      phase_scramble();
    end
    if (selected("hazards")) phase_hazards();
    if (selected("reset_mem")) begin
      phase_reset_mem_idle();
      phase_reset_mem_traffic();
    end
    if (selected("reset_core")) begin
      phase_reset_core_idle();
      phase_reset_core_traffic();
      phase_reset_core_status();
    end
    if (selected("reset_cfg")) begin
      phase_reset_cfg_idle();
      phase_reset_cfg_traffic();
      phase_reset_cfg_commit();
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
