// ======================================================================
// dir_tb.sv  self-checking top-level testbench of dir_slice
// ======================================================================

`timescale 1ns/1ps

package dir_tb_pkg;
  import dir_model_pkg::*;

  class request_record;
    int           id = 0;
    int           op = 0;
    int           core = 0;
    int           txn = 0;
    int           set = 0;
    bit [45:0]    line = '0;
    longint       handshake_cycle = -1;
    longint       first_output = -1;
    dir_outcome_t outcome;
    bit           snoop_seen = 0;
    int           slot = -1;
    bit [7:0]     responded = '0;
    longint       last_response = -1;
    bit           l3_seen = 0;
    bit           completed = 0;
    bit           forwarded = 0;
    int           forward_version = 0;
    bit           forward_dirty = 0;
    int           blockers[$];
  endclass
endpackage

module dir_tb;
  import dir_model_pkg::*;
  import dir_tb_pkg::*;

  // ====================================================================
  // Constants
  // ====================================================================
  localparam int WAYS          = 8;
  localparam int INIT_CYCLES   = 256;
  localparam int INIT_SLACK    = 12;
  localparam int TRACKER       = 32;
  localparam int REPLAY_LIMIT  = 110;
  localparam int RING_LIMIT    = 8;
  localparam int REGISTER_LAG  = 34;

  localparam int  ACCEPTS_FLOOR   = 500;
  localparam real RESPONSES_FLOOR = 1.95;
  localparam int  BURST_LINES     = 64;
  localparam int  RATE_WARM       = 32;
  localparam int  MIXED_WINDOW    = 2048;
  localparam int  UNIQUE_WINDOW   = 2000;
  localparam int  RATE_TAG        = 1;
  localparam int  FRESH_TAG       = 2;
  localparam int  FRESH_PASSES    = 4;

  localparam int REG_ID           = 8'h00;
  localparam int REG_STATUS       = 8'h01;
  localparam int REG_CONTROL      = 8'h02;
  localparam int REG_INJECT       = 8'h03;
  localparam int REG_MISMATCHES   = 8'h04;
  localparam int REG_REPLAYS      = 8'h05;
  localparam int REG_ECC_CORR     = 8'h06;
  localparam int REG_ECC_UNCORR   = 8'h07;
  localparam int REG_DROPPED      = 8'h08;
  localparam int REG_ECC_LOG      = 8'h09;
  localparam int REG_MISMATCH_LOG = 8'h0A;
  localparam int REG_FATAL_CAUSE  = 8'h0B;

  localparam int STATE_INVALID = 0;
  localparam int STATE_SHARED  = 1;
  localparam int STATE_OWNED   = 2;

  localparam int MODE_IDLE     = 0;
  localparam int MODE_WORKLOAD = 1;
  localparam int MODE_RANDOM   = 2;

  // ====================================================================
  // Design under test
  // ====================================================================
  logic         clk = 0;
  logic         rst_n = 0;
  logic         req_valid = 0;
  logic [79:0]  req_data = '0;
  wire          req_ready;
  logic         srsp_valid = 0;
  logic [23:0]  srsp_data = '0;
  wire          srsp_ready;
  wire          cmp_valid;
  wire  [31:0]  cmp_data;
  logic         cmp_ready = 0;
  wire          snp_valid;
  wire  [63:0]  snp_data;
  logic         snp_ready = 0;
  wire          l3_valid;
  wire  [63:0]  l3_data;
  logic         l3_ready = 0;
  logic         fill_in_valid = 0;
  logic [287:0] fill_in_data = '0;
  wire          fill_out_valid;
  wire  [287:0] fill_out_data;
  wire          fault_fatal;
  wire          fault_replay;
  wire          fault_ecc;
  logic         ring_clk = 0;
  logic         ring_rst_n = 0;
  logic         ring_in_valid = 0;
  logic [47:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  logic [4:0]   ring_node_id = 5'd9;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  dir_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .srsp_valid     (srsp_valid),
    .srsp_data      (srsp_data),
    .srsp_ready     (srsp_ready),
    .cmp_valid      (cmp_valid),
    .cmp_data       (cmp_data),
    .cmp_ready      (cmp_ready),
    .snp_valid      (snp_valid),
    .snp_data       (snp_data),
    .snp_ready      (snp_ready),
    .l3_valid       (l3_valid),
    .l3_data        (l3_data),
    .l3_ready       (l3_ready),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data),
    .fault_fatal    (fault_fatal),
    .fault_replay   (fault_replay),
    .fault_ecc      (fault_ecc),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ====================================================================
  // Run options and clocks
  // ====================================================================
  string  test_name = "workload";
  int     seed = 1;
  real    clk_period = 1.176;
  real    ring_period = 10.0;

  initial begin
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text))
      clk_period = period_text.atoreal();
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The ring clock starts at a phase that no multiple of the main
  // period reaches, so the crossing is exercised at every offset.
  initial begin
    #(3.717);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // ====================================================================
  // Random numbers
  // ====================================================================
  // Own generator, so a seed gives the same traffic in every simulator
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // ====================================================================
  // Error reporting
  // ====================================================================
  longint cycle = 0;
  int     error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  cycle %0d: %s", cycle, message);
  endfunction

  // ====================================================================
  // Bench state
  // ====================================================================
  typedef struct {
    int  state;
    bit  dirty;
    int  version;
    bit  buffer_valid;
    int  buffer_version;
    int  outstanding;
  } line_copy_t;

  typedef struct {
    int     core;
    int     slot;
    int     kind;
    longint due;
    int     request_id;
    bit     bogus;
  } response_t;

  dir_model      model = null;
  line_copy_t    l2_copy [bit [48:0]];
  int            latest_version [bit [45:0]];
  int            memory_version [bit [45:0]];
  request_record requests [int];
  int            txn_owner [int];
  int            set_queue [SETS][$];
  int            order_blockers [$];
  int            slot_owner [int];
  int            next_request_id = 1;
  int            next_txn [8] = '{default: 0};
  response_t     responses [$];
  int            row_count [ROWS] = '{default: 0};

  // Channel registers of the bench
  bit            request_busy = 0;
  request_record request_current = null;
  bit            response_busy = 0;
  response_t     response_current = '{core: 0, slot: 0, kind: 0, due: 0, request_id: 0, bogus: 0};

  // Traffic knobs
  int            traffic_mode = MODE_IDLE;
  int            request_percent = 100;
  int            requests_left = 0;
  int            cmp_ready_percent = 100;
  int            snp_ready_percent = 100;
  int            l3_ready_percent = 100;
  bit            outputs_blocked = 0;
  int            delay_min = 1;
  int            delay_max = 3;
  bit [7:0]      cores_active = 8'hFF;
  bit [7:0]      cores_holding = 8'h00;
  int            reserved_percent = 0;
  int            write_percent = 30;
  bit            reserved_noise = 0;
  bit [2:0]      slice_bits = 3'd5;
  bit [45:0]     line_pool [$];
  request_record directed [$];

  // Statistics
  int            handshakes = 0;
  int            completions = 0;
  int            responses_sent = 0;
  int            snoops_seen = 0;
  int            l3_seen_count = 0;
  int            expected_dropped = 0;
  int            first_output_max = 0;
  int            first_output_count [16] = '{default: 0};
  bit            window_open = 0;
  int            window_count = 0;
  longint        window_first = -1;
  longint        window_last = -1;
  int            forwards = 0;
  int            victims = 0;
  bit            response_watch = 0;
  int            response_waits = 0;
  int            response_stalls = 0;
  int            rate_set = 0;

  // Reset and fault tracking
  bit            in_init = 1;
  bit            power_on = 1;
  int            reset_edges = 0;
  longint        reset_release_cycle = 0;
  longint        ready_rise_cycle = -1;
  longint        first_handshake_cycle = -1;
  int            init_cycles_seen = -1;
  bit            fatal_seen = 0;
  bit            fatal_expected = 0;
  bit            fatal_pass [3] = '{default: 0};
  bit            fatal_in_replay = 0;
  int            fatal_cycles = 0;
  int            replay_rises = 0;
  longint        replay_start = -1;
  int            replay_longest = 0;
  int            responses_at_replay = 0;
  longint        last_response_cycle = -100;
  bit            replay_allowed = 0;
  int            ecc_pulses = 0;
  bit            previous_ecc = 0;

  // Output stability tracking
  bit            held_cmp = 0;
  bit            held_snp = 0;
  bit            held_l3 = 0;
  bit [31:0]     held_cmp_data = '0;
  bit [63:0]     held_snp_data = '0;
  bit [63:0]     held_l3_data = '0;

  // Fill bus history
  bit            fill_valid_history [3] = '{default: 0};
  bit [287:0]    fill_data_history [3] = '{default: '0};
  int            fill_armed = 0;
  int            fill_transfers = 0;

  // ====================================================================
  // Line and copy helpers
  // ====================================================================
  function automatic bit [45:0] make_line(bit [33:0] tag, int set);
    return {tag, 9'(set), slice_bits};
  endfunction

  function automatic line_copy_t copy_of(int core, bit [45:0] line);
    line_copy_t empty = '{state: STATE_INVALID, dirty: 0, version: 0,
                          buffer_valid: 0, buffer_version: 0, outstanding: 0};
    bit [48:0] key = {3'(core), line};
    if (l2_copy.exists(key))
      return l2_copy[key];
    return empty;
  endfunction

  function automatic void set_copy(int core, bit [45:0] line, line_copy_t copy);
    l2_copy[{3'(core), line}] = copy;
  endfunction

  function automatic int latest_of(bit [45:0] line);
    return latest_version.exists(line) ? latest_version[line] : 0;
  endfunction

  function automatic int memory_of(bit [45:0] line);
    return memory_version.exists(line) ? memory_version[line] : 0;
  endfunction

  // The simulator may evaluate both sides of && and ||, so every look-up of
  // a request that can be missing goes through these functions.
  function automatic request_record find_request(int id);
    if (requests.exists(id))
      return requests[id];
    return null;
  endfunction

  function automatic bit request_done(int id);
    request_record record = find_request(id);
    if (record == null)
      return 1;
    return record.completed;
  endfunction

  function automatic bit snoop_left(int id);
    request_record record = find_request(id);
    if (record == null)
      return 0;
    return record.snoop_seen;
  endfunction

  function automatic bit has_output(int id);
    request_record record = find_request(id);
    if (record == null)
      return 0;
    return record.first_output >= 0;
  endfunction

  // Single writer or many readers, and every copy holds the last write
  function automatic void check_line(bit [45:0] line, string where);
    int owners = 0;
    int sharers = 0;
    for (int core = 0; core < 8; core++) begin
      line_copy_t copy = copy_of(core, line);
      if (copy.state == STATE_OWNED)
        owners++;
      if (copy.state == STATE_SHARED)
        sharers++;
      if (copy.state != STATE_INVALID && copy.version != latest_of(line))
        fail($sformatf("%s: core %0d holds version %0d of line %h, last write is %0d",
                       where, core, copy.version, line, latest_of(line)));
    end
    if (owners > 1 || (owners == 1 && sharers > 0))
      fail($sformatf("%s: line %h has %0d owners and %0d sharers", where, line,
                     owners, sharers));
  endfunction

  // ====================================================================
  // Requests from the cores
  // ====================================================================
  function automatic int allocate_txn(int core);
    for (int step = 0; step < 1024; step++) begin
      int txn = (next_txn[core] + step) % 1024;
      if (!txn_owner.exists(core * 1024 + txn)) begin
        next_txn[core] = (txn + 1) % 1024;
        return txn;
      end
    end
    fail("no free transaction identifier");
    return 0;
  endfunction

  function automatic bit [7:0] holders_of(bit [45:0] line, int wanted);
    bit [7:0] mask = 8'h00;
    for (int core = 0; core < 8; core++)
      if (copy_of(core, line).state == wanted)
        mask[core] = 1;
    return mask;
  endfunction

  function automatic int pick_core(bit [7:0] mask);
    int count = $countones(mask);
    int index;
    if (count == 0)
      return -1;
    index = random_range(0, count - 1);
    for (int core = 0; core < 8; core++)
      if (mask[core]) begin
        if (index == 0)
          return core;
        index--;
      end
    return -1;
  endfunction

  // Workload mix: one line per set and at most two sharers. Reads
  // alternate between forwarding from an owner (one response) and taking
  // ownership from two sharers (two responses), so the response lane sees
  // more than one response per request on average (R7).
  function automatic bit choose_workload(output int op, output int core, output bit [45:0] line);
    for (int attempt = 0; attempt < 24; attempt++) begin
      int       set = random_range(0, SETS - 1);
      bit [7:0] owners;
      bit [7:0] sharers;
      bit [7:0] others;
      int       roll = random_range(0, 99);
      if (set_queue[set].size() != 0)
        continue;
      line    = line_pool[set];
      owners  = holders_of(line, STATE_OWNED) & cores_active;
      sharers = holders_of(line, STATE_SHARED);
      others  = cores_active & ~owners & ~sharers;
      if (owners != 0) begin
        if (roll < 75 && others != 0) begin
          op = OP_READ_SHARED;
          core = pick_core(others);
        end else if (roll < 88 && others != 0) begin
          op = OP_READ_UNIQUE;
          core = pick_core(others);
        end else begin
          core = pick_core(owners);
          op = copy_of(core, line).dirty || chance(50) ? OP_WRITE_BACK : OP_EVICT;
        end
      end else if ($countones(sharers) >= 2) begin
        if (roll < 85 && others != 0) begin
          op = OP_READ_UNIQUE;
          core = pick_core(others);
        end else if (roll < 95) begin
          op = OP_CLEAN_UNIQUE;
          core = pick_core(sharers & cores_active);
        end else begin
          op = OP_EVICT;
          core = pick_core(sharers & cores_active);
        end
      end else if (sharers != 0) begin
        if (roll < 60 && others != 0) begin
          op = OP_READ_SHARED;
          core = pick_core(others);
        end else if (roll < 90 && others != 0) begin
          op = OP_READ_UNIQUE;
          core = pick_core(others);
        end else begin
          op = OP_CLEAN_UNIQUE;
          core = pick_core(sharers & cores_active);
        end
      end else begin
        op = chance(80) ? OP_READ_SHARED : OP_READ_UNIQUE;
        core = pick_core(cores_active);
      end
      if (core >= 0)
        return 1;
    end
    return 0;
  endfunction

  // Random mix: any core on any line of the pool, by its own state
  function automatic bit choose_random(output int op, output int core, output bit [45:0] line);
    for (int attempt = 0; attempt < 16; attempt++) begin
      line_copy_t copy;
      line = line_pool[random_range(0, line_pool.size() - 1)];
      core = pick_core(cores_active);
      if (core < 0)
        return 0;
      copy = copy_of(core, line);
      if (copy.outstanding != 0)
        continue;
      if (chance(reserved_percent)) begin
        op = random_range(5, 7);
        return 1;
      end
      case (copy.state)
        STATE_INVALID: op = chance(50) ? OP_READ_SHARED : OP_READ_UNIQUE;
        STATE_SHARED:  op = chance(50) ? OP_CLEAN_UNIQUE : OP_EVICT;
        default:       op = copy.dirty || chance(50) ? OP_WRITE_BACK : OP_EVICT;
      endcase
      return 1;
    end
    return 0;
  endfunction

  function automatic request_record make_request(int op, int core, bit [45:0] line);
    request_record record = new;
    record.op   = op;
    record.core = core;
    record.line = line;
    record.set  = dir_model::set_of(line);
    return record;
  endfunction

  function automatic void push_directed(int op, int core, bit [45:0] line);
    directed.push_back(make_request(op, core, line));
  endfunction

  // The core's view changes when it sends, not when the slice takes it
  function automatic void present_request(request_record record);
    line_copy_t copy = copy_of(record.core, record.line);
    record.id  = next_request_id++;
    record.txn = allocate_txn(record.core);
    txn_owner[record.core * 1024 + record.txn] = record.id;
    copy.outstanding = record.id;
    if (record.op == OP_WRITE_BACK || record.op == OP_EVICT) begin
      if (copy.state != STATE_INVALID) begin
        if (copy.dirty)
          memory_version[record.line] = copy.version;
        copy.buffer_valid   = 1;
        copy.buffer_version = copy.version;
      end
      copy.state = STATE_INVALID;
      copy.dirty = 0;
    end
    set_copy(record.core, record.line, copy);
    request_current = record;
    request_busy    = 1;
    req_data        = {reserved_noise ? 18'(random_word()) : 18'h0, record.line, 10'(record.txn),
                       3'(record.core), 3'(record.op)};
  endfunction

  function automatic void add_unique(ref int list[$], input int id);
    foreach (list[index])
      if (list[index] == id)
        return;
    list.push_back(id);
  endfunction

  function automatic void request_handshake();
    request_record record = request_current;
    int            blockers[$];
    request_busy = 0;
    record.handshake_cycle = cycle;
    record.outcome = model.lookup(record.op, record.core, record.line);
    row_count[record.outcome.row]++;
    if (record.outcome.victim) begin
      row_count[ROW_VICTIM]++;
      victims++;
    end

    // A request is looked up only after every older request to its set
    // has completed, and after every older request has been looked up.
    foreach (order_blockers[index])
      if (!request_done(order_blockers[index]))
        blockers.push_back(order_blockers[index]);
    for (int index = 0; index < set_queue[record.set].size(); index++)
      add_unique(blockers, set_queue[record.set][index]);
    record.blockers = blockers;
    order_blockers  = blockers;

    set_queue[record.set].push_back(record.id);
    requests[record.id] = record;
    if (first_handshake_cycle < 0)
      first_handshake_cycle = cycle;
    handshakes++;
    if (window_open) begin
      if (window_first < 0)
        window_first = cycle;
      window_last = cycle;
      window_count++;
    end
  endfunction

  // ====================================================================
  // Outputs of the slice
  // ====================================================================
  function automatic void check_blockers(request_record record, string what);
    foreach (record.blockers[index])
      if (!request_done(record.blockers[index])) begin
        fail($sformatf("%s of request %0d left before older request %0d completed",
                       what, record.id, record.blockers[index]));
        return;
      end
  endfunction

  function automatic bit is_looked_up(request_record record, string what);
    if (record.completed)
      return 1;
    if (set_queue[record.set].size() == 0 || set_queue[record.set][0] != record.id) begin
      fail($sformatf("%s of request %0d (set %0d) left while an older request to the set is open",
                     what, record.id, record.set));
      return 0;
    end
    return 1;
  endfunction

  function automatic void note_output(request_record record);
    if (record.first_output < 0) begin
      record.first_output = cycle - record.handshake_cycle;
      if (record.first_output < 16)
        first_output_count[record.first_output]++;
      if (record.first_output > first_output_max)
        first_output_max = int'(record.first_output);
    end
  endfunction

  function automatic void retire_if_done(request_record record);
    if (!record.completed)
      return;
    if (record.outcome.l3_read && !record.l3_seen)
      return;
    if (record.outcome.snoop && !record.snoop_seen)
      return;
    txn_owner.delete(record.core * 1024 + record.txn);
    requests.delete(record.id);
  endfunction

  function automatic void forward_to(request_record record, int version, bit dirty);
    if (record.forwarded)
      fail($sformatf("request %0d got data forwarded twice", record.id));
    record.forwarded       = 1;
    record.forward_version = version;
    record.forward_dirty   = dirty;
    forwards++;
  endfunction

  // A core acts on a snoop when it arrives and answers later
  function automatic int core_snoop(int core, bit [45:0] line, int op, request_record record);
    line_copy_t copy = copy_of(core, line);
    bit         has_copy = copy.state != STATE_INVALID;
    int         kind = 0;
    case (op)
      SNP_SHARED: begin
        if (has_copy) begin
          if (copy.dirty)
            memory_version[line] = copy.version;
          copy.state = STATE_SHARED;
          copy.dirty = 0;
          kind = 1;
        end
      end
      SNP_INV: begin
        if (has_copy && copy.dirty)
          memory_version[line] = copy.version;
        copy.state = STATE_INVALID;
        copy.dirty = 0;
      end
      SNP_SHARED_FWD: begin
        if (has_copy) begin
          forward_to(record, copy.version, 0);
          if (copy.dirty)
            memory_version[line] = copy.version;
          copy.state = STATE_SHARED;
          copy.dirty = 0;
          kind = 3;
        end else if (copy.buffer_valid) begin
          forward_to(record, copy.buffer_version, 0);
          kind = 2;
        end else begin
          fail($sformatf("forwarding snoop to core %0d, which has no data of line %h", core, line));
        end
      end
      default: begin
        if (has_copy) begin
          forward_to(record, copy.version, copy.dirty);
          kind = 2;
        end else if (copy.buffer_valid) begin
          forward_to(record, copy.buffer_version, 0);
          kind = 2;
        end else begin
          fail($sformatf("forwarding snoop to core %0d, which has no data of line %h", core, line));
        end
        copy.state = STATE_INVALID;
        copy.dirty = 0;
      end
    endcase
    set_copy(core, line, copy);
    return kind;
  endfunction

  function automatic void schedule_response(int core, int slot, int kind, int request_id, bit bogus);
    response_t response;
    response.core       = core;
    response.slot       = slot;
    response.kind       = kind;
    response.request_id = request_id;
    response.bogus      = bogus;
    response.due        = cores_holding[core] && !bogus ? 64'h7FFF_FFFF_FFFF_FFFF
                                                         : cycle + random_range(delay_min, delay_max);
    responses.push_back(response);
  endfunction

  function automatic void release_cores(bit [7:0] mask);
    cores_holding &= ~mask;
    foreach (responses[index])
      if (mask[responses[index].core] && responses[index].due == 64'h7FFF_FFFF_FFFF_FFFF)
        responses[index].due = cycle + random_range(delay_min, delay_max);
  endfunction

  bit snoop_tolerant = 0;

  function automatic void snoop_transfer(bit [63:0] data);
    int            op      = int'(data[1:0]);
    bit [7:0]      targets = data[9:2];
    int            slot    = int'(data[14:10]);
    int            reqcore = int'(data[17:15]);
    bit [45:0]     line    = data[63:18];
    int            set     = int'(line[11:3]);
    request_record record = null;
    bit            expected = 0;
    snoops_seen++;
    if (set_queue[set].size() != 0)
      record = find_request(set_queue[set][0]);
    if (record != null)
      expected = record.outcome.snoop && !record.snoop_seen;
    if (!expected) begin
      if (snoop_tolerant)
        note($sformatf("snoop %h after the fatal fault", data));
      else
        fail($sformatf("unexpected snoop %h (op %0d, targets %b, line %h)", data, op, targets, line));
      return;
    end
    if (op != record.outcome.snoop_op || targets != record.outcome.snoop_targets ||
        line != record.outcome.snoop_line || reqcore != record.core) begin
      if (snoop_tolerant)
        note($sformatf("snoop %h after the fatal fault", data));
      else
        fail($sformatf("request %0d: snoop op %0d targets %b line %h reqcore %0d, expected op %0d targets %b line %h reqcore %0d",
                       record.id, op, targets, line, reqcore, record.outcome.snoop_op,
                       record.outcome.snoop_targets, record.outcome.snoop_line, record.core));
    end
    check_blockers(record, "snoop");
    if (slot_owner.exists(slot) && slot_owner[slot] != record.id && !request_done(slot_owner[slot]))
      fail($sformatf("snoop of request %0d uses slot %0d, still held by request %0d",
                     record.id, slot, slot_owner[slot]));
    slot_owner[slot]  = record.id;
    record.slot       = slot;
    record.snoop_seen = 1;
    note_output(record);
    for (int core = 0; core < 8; core++)
      if (targets[core])
        schedule_response(core, slot, core_snoop(core, line, op, record), record.id, 0);
    retire_if_done(record);
  endfunction

  function automatic void l3_transfer(bit [63:0] data);
    int            key = int'(data[50:48]) * 1024 + int'(data[60:51]);
    request_record record;
    l3_seen_count++;
    if (!txn_owner.exists(key) || !requests.exists(txn_owner[key])) begin
      fail($sformatf("unexpected L3 request %h", data));
      return;
    end
    record = requests[txn_owner[key]];
    if (!record.outcome.l3_read || record.l3_seen) begin
      fail($sformatf("request %0d: L3 request %h not expected", record.id, data));
      return;
    end
    if (data[1:0] != 2'd0 || data[47:2] != record.line || data[63:61] != 3'd0)
      fail($sformatf("request %0d: L3 request %h, expected line %h", record.id, data, record.line));
    void'(is_looked_up(record, "L3 request"));
    check_blockers(record, "L3 request");
    record.l3_seen = 1;
    note_output(record);
    retire_if_done(record);
  endfunction

  function automatic void completion_transfer(bit [31:0] data);
    int            core   = int'(data[2:0]);
    int            key    = core * 1024 + int'(data[12:3]);
    int            grant  = int'(data[14:13]);
    int            source = int'(data[16:15]);
    bit            error  = data[17];
    request_record record;
    line_copy_t    copy;
    completions++;
    if (!txn_owner.exists(key) || !requests.exists(txn_owner[key])) begin
      fail($sformatf("unexpected completion %h (core %0d txn %0d)", data, core, data[12:3]));
      return;
    end
    record = requests[txn_owner[key]];
    if (record.completed) begin
      fail($sformatf("request %0d completed twice", record.id));
      return;
    end
    if (!is_looked_up(record, "completion"))
      return;
    check_blockers(record, "completion");
    if (grant != record.outcome.grant || source != record.outcome.source ||
        error != record.outcome.error || data[31:18] != 0)
      fail($sformatf("request %0d (op %0d core %0d line %h row %0d): completion grant %0d source %0d error %0d, expected %0d %0d %0d",
                     record.id, record.op, record.core, record.line, record.outcome.row, grant,
                     source, error, record.outcome.grant, record.outcome.source, record.outcome.error));
    if (record.outcome.snoop) begin
      if (!record.snoop_seen)
        fail($sformatf("request %0d completed before its snoop left", record.id));
      else if (record.responded != record.outcome.snoop_targets || record.last_response >= cycle)
        fail($sformatf("request %0d completed before every snoop response (%b of %b)",
                       record.id, record.responded, record.outcome.snoop_targets));
    end
    record.completed = 1;
    void'(set_queue[record.set].pop_front());
    note_output(record);

    // Requester's copy
    copy = copy_of(record.core, record.line);
    copy.outstanding = 0;
    if (record.op == OP_WRITE_BACK || record.op == OP_EVICT) begin
      copy.buffer_valid = 0;
    end else if (record.op <= OP_CLEAN_UNIQUE && !error && grant != GRANT_INVALID) begin
      case (source)
        SOURCE_L3: begin
          if (memory_of(record.line) != latest_of(record.line))
            fail($sformatf("request %0d: L3 data of line %h is stale, a core holds a newer write",
                           record.id, record.line));
          copy.version = memory_of(record.line);
          copy.dirty   = 0;
        end
        SOURCE_CORE: begin
          if (!record.forwarded)
            fail($sformatf("request %0d: data from a core, but no core forwarded it", record.id));
          copy.version = record.forward_version;
          copy.dirty   = record.forward_dirty && grant == GRANT_UNIQUE;
        end
        default: begin
          if (copy.state == STATE_INVALID)
            fail($sformatf("request %0d: unique without data, but core %0d holds no copy",
                           record.id, record.core));
        end
      endcase
      copy.state = grant == GRANT_SHARED ? STATE_SHARED : STATE_OWNED;
      if (grant == GRANT_UNIQUE && chance(write_percent)) begin
        latest_version[record.line] = latest_of(record.line) + 1;
        copy.version = latest_of(record.line);
        copy.dirty   = 1;
      end
    end
    set_copy(record.core, record.line, copy);
    check_line(record.line, $sformatf("completion of request %0d", record.id));
    if (record.outcome.victim)
      check_line(record.outcome.snoop_line, $sformatf("victim of request %0d", record.id));
    retire_if_done(record);
  endfunction

  function automatic void response_transfer();
    response_t response = response_current;
    response_busy = 0;
    responses_sent++;
    last_response_cycle = cycle;
    if (response.bogus) begin
      expected_dropped++;
      return;
    end
    if (!requests.exists(response.request_id)) begin
      fail($sformatf("bench sent a response for retired request %0d", response.request_id));
      return;
    end
    requests[response.request_id].responded[response.core] = 1;
    requests[response.request_id].last_response = cycle;
  endfunction

  // ====================================================================
  // Main clock engine
  // ====================================================================
  // Inputs change at the falling edge and outputs are read a tenth of a
  // period later, so no rising edge ever races the bench.
  bit fill_traffic = 1;
  bit engine_started = 0;

  function automatic bit [287:0] random_fill();
    bit [287:0] value;
    for (int word = 0; word < 9; word++)
      value[word * 32 +: 32] = random_word();
    return value;
  endfunction

  function automatic void drive_inputs();
    int        op;
    int        core;
    bit [45:0] line;

    // Output readies
    cmp_ready = !outputs_blocked && chance(cmp_ready_percent);
    snp_ready = !outputs_blocked && chance(snp_ready_percent);
    l3_ready  = !outputs_blocked && chance(l3_ready_percent);

    // Request channel
    if (!request_busy && !fatal_seen) begin
      if (directed.size() != 0) begin
        present_request(directed.pop_front());
      end else if (traffic_mode != MODE_IDLE && requests_left > 0 && chance(request_percent)) begin
        bit found = traffic_mode == MODE_WORKLOAD ? choose_workload(op, core, line)
                                                  : choose_random(op, core, line);
        if (found) begin
          present_request(make_request(op, core, line));
          requests_left--;
        end
      end
    end
    req_valid = request_busy;

    // Snoop responses, oldest due first
    if (!response_busy) begin
      int     chosen = -1;
      longint earliest = cycle + 1;
      foreach (responses[index])
        if (responses[index].due < earliest) begin
          earliest = responses[index].due;
          chosen = index;
        end
      if (chosen >= 0) begin
        response_current = responses[chosen];
        responses.delete(chosen);
        response_busy = 1;
        srsp_data = {reserved_noise ? 14'(random_word()) : 14'h0, 2'(response_current.kind),
                     5'(response_current.slot), 3'(response_current.core)};
      end
    end
    srsp_valid = response_busy;

    // Neighbour fill bus
    fill_valid_history[2] = fill_valid_history[1];
    fill_data_history[2]  = fill_data_history[1];
    fill_valid_history[1] = fill_valid_history[0];
    fill_data_history[1]  = fill_data_history[0];
    fill_in_valid         = fill_traffic && fill_armed > 0 && chance(60);
    if (fill_in_valid)
      fill_in_data = random_fill();
    else if (chance(50))
      fill_in_data = random_fill();
    fill_valid_history[0] = fill_in_valid;
    fill_data_history[0]  = fill_in_data;
    if (fill_armed < 3)
      fill_armed++;
  endfunction

  function automatic void check_fill();
    if (fill_armed < 3)
      return;
    if (fill_out_valid !== fill_valid_history[2])
      fail($sformatf("fill_out_valid %b, two cycles after fill_in_valid %b",
                     fill_out_valid, fill_valid_history[2]));
    else if (fill_valid_history[2] && fill_out_data !== fill_data_history[2])
      fail("fill_out_data differs from fill_in_data of two cycles before");
    if (fill_valid_history[2])
      fill_transfers++;
  endfunction

  function automatic void sample_outputs();
    bit request_ready  = req_ready === 1'b1;
    bit response_ready = srsp_ready === 1'b1;
    bit cmp_taken;
    bit snp_taken;
    bit l3_taken;

    cycle++;
    check_fill();

    // Reset and initialization. No edge with rst_n low may carry a
    // transfer, so readies and valids are low from the falling edge of
    // rst_n on. The fault outputs have until the next clock edge.
    if (rst_n !== 1'b1) begin
      in_init = 1;
      if (power_on)
        return;
      if (req_ready !== 1'b0 || srsp_ready !== 1'b0)
        fail($sformatf("a ready is high while rst_n is low (req_ready %b, srsp_ready %b)",
                       req_ready, srsp_ready));
      if (cmp_valid !== 1'b0 || snp_valid !== 1'b0 || l3_valid !== 1'b0)
        fail($sformatf("an output valid is high while rst_n is low (cmp %b, snp %b, l3 %b)",
                       cmp_valid, snp_valid, l3_valid));
      if (reset_edges > 0 && (fault_fatal !== 1'b0 || fault_replay !== 1'b0 || fault_ecc !== 1'b0))
        fail("a fault output is high in reset after a clock edge");
      reset_edges++;
      held_cmp = 0;
      held_snp = 0;
      held_l3  = 0;
      fatal_seen = 0;
      replay_start = -1;
      previous_ecc = 0;
      return;
    end
    reset_edges = 0;
    if (in_init) begin
      if (req_ready === 1'b1) begin
        in_init = 0;
        ready_rise_cycle = cycle;
        init_cycles_seen = int'(cycle - reset_release_cycle);
        if (init_cycles_seen < INIT_CYCLES || init_cycles_seen > INIT_CYCLES + INIT_SLACK)
          fail($sformatf("req_ready rose %0d cycles after rst_n, expected %0d to %0d",
                         init_cycles_seen, INIT_CYCLES, INIT_CYCLES + INIT_SLACK));
      end else begin
        if (srsp_ready !== 1'b0)
          fail($sformatf("srsp_ready is high %0d cycles after rst_n, before req_ready rose",
                         cycle - reset_release_cycle));
        if (cmp_valid !== 1'b0 || snp_valid !== 1'b0 || l3_valid !== 1'b0)
          fail("an output valid is high during initialization");
        if (fault_fatal !== 1'b0 || fault_replay !== 1'b0 || fault_ecc !== 1'b0)
          fail("a fault output is high during initialization");
        if (response_busy && response_ready)
          response_transfer();
        return;
      end
    end

    // Known values on every control output
    if ($isunknown({req_ready, srsp_ready, cmp_valid, snp_valid, l3_valid,
                    fault_fatal, fault_replay, fault_ecc}))
      fail("a control output is unknown");
    if ((cmp_valid === 1'b1 && $isunknown(cmp_data)) || (snp_valid === 1'b1 && $isunknown(snp_data)) ||
        (l3_valid === 1'b1 && $isunknown(l3_data)))
      fail("an output word is unknown while its valid is high");

    // Outputs hold until taken
    if (held_cmp && (cmp_valid !== 1'b1 || cmp_data !== held_cmp_data))
      fail("completion withdrawn or changed before its transfer");
    if (held_snp && (snp_valid !== 1'b1 || snp_data !== held_snp_data))
      fail("snoop withdrawn or changed before its transfer");
    if (held_l3 && (l3_valid !== 1'b1 || l3_data !== held_l3_data))
      fail("L3 request withdrawn or changed before its transfer");
    cmp_taken = cmp_valid === 1'b1 && cmp_ready;
    snp_taken = snp_valid === 1'b1 && snp_ready;
    l3_taken  = l3_valid === 1'b1 && l3_ready;
    held_cmp      = cmp_valid === 1'b1 && !cmp_ready;
    held_snp      = snp_valid === 1'b1 && !snp_ready;
    held_l3       = l3_valid === 1'b1 && !l3_ready;
    held_cmp_data = cmp_data;
    held_snp_data = snp_data;
    held_l3_data  = l3_data;

    // Fault outputs
    if (fault_fatal === 1'b1) begin
      if (!fatal_seen) begin
        fatal_seen      = 1;
        fatal_pass[0]   = cmp_valid === 1'b1;
        fatal_pass[1]   = snp_valid === 1'b1;
        fatal_pass[2]   = l3_valid === 1'b1;
        fatal_in_replay = replay_start >= 0;
        fatal_cycles    = 0;
        if (fatal_expected)
          note("fault_fatal raised");
        else
          fail("unexpected fault_fatal");
      end
      if (request_ready || response_ready)
        fail($sformatf("a ready is high in the fatal state (req_ready %b, srsp_ready %b)",
                       request_ready, response_ready));
      if (fault_replay === 1'b1 && fatal_cycles > 0)
        fail("fault_replay is still high in the second cycle of the fatal state");
      fatal_cycles++;
      if ((cmp_valid === 1'b1 && !fatal_pass[0]) || (snp_valid === 1'b1 && !fatal_pass[1]) ||
          (l3_valid === 1'b1 && !fatal_pass[2]))
        fail("a new output was loaded in the fatal state");
      if (cmp_taken)
        fatal_pass[0] = 0;
      if (snp_taken)
        fatal_pass[1] = 0;
      if (l3_taken)
        fatal_pass[2] = 0;
    end else if (fatal_seen) begin
      fail("fault_fatal fell without rst_n");
      fatal_seen = 0;
    end

    if (fault_replay === 1'b1) begin
      if (replay_start < 0) begin
        replay_start = cycle;
        replay_rises++;
        responses_at_replay = responses.size() + response_busy + (cycle - last_response_cycle <= 8);
        $display("INFO  replay %0d starts with %0d requests open and %0d responses in flight",
                 replay_rises, requests.size(), responses_at_replay);
        if (!replay_allowed)
          fail("unexpected replay");
      end
      if (request_ready || response_ready)
        fail("a ready is high while fault_replay is high");
    end else if (replay_start >= 0) begin
      if (cycle - replay_start > replay_longest)
        replay_longest = int'(cycle - replay_start);
      replay_start = -1;
    end

    if (fault_ecc === 1'b1) begin
      if (previous_ecc)
        fail("fault_ecc high for more than one cycle");
      ecc_pulses++;
    end
    previous_ecc = fault_ecc === 1'b1;

    // Response port while a response waits. A mismatch fails the runs
    // that open the watch as an unexpected replay, so its flush cycle
    // needs no exemption here.
    if (response_watch && response_busy && fault_replay !== 1'b1 && fault_fatal !== 1'b1) begin
      response_waits++;
      if (!response_ready)
        response_stalls++;
    end

    // Transfers at the coming edge, responses first
    if (response_busy && response_ready)
      response_transfer();
    if (snp_taken)
      snoop_transfer(snp_data);
    if (l3_taken)
      l3_transfer(l3_data);
    if (cmp_taken)
      completion_transfer(cmp_data);
    if (request_busy && request_ready)
      request_handshake();
  endfunction

  initial begin
    wait (engine_started);
    forever begin
      @(negedge clk);
      drive_inputs();
      #(clk_period * 0.1);
      sample_outputs();
    end
  end

  // ====================================================================
  // Ring master
  // ====================================================================
  bit        ring_request = 0;
  bit [47:0] ring_frame_send = '0;
  bit        ring_done = 0;
  bit [47:0] ring_frame_back = '0;
  int        ring_latency = 0;
  bit        ring_busy = 0;
  bit        ring_lost = 0;
  longint    ring_cycle = 0;
  longint    ring_sent_at = 0;
  int        ring_reset_cycles = 0;
  bit        ring_pair_mode = 0;
  bit        ring_pair_sent = 0;
  bit [47:0] ring_pair_frame = '0;
  longint    ring_pair_at = 0;
  bit [47:0] ring_returns [$];
  longint    ring_return_cycles [$];

  initial begin
    forever begin
      @(negedge ring_clk);
      ring_cycle++;
      if (ring_rst_n !== 1'b1) begin
        ring_reset_cycles++;
        if (ring_reset_cycles > 2 && ring_out_valid !== 1'b0)
          fail("ring_out_valid is not low during ring reset");
        if (ring_busy) begin
          ring_busy = 0;
          ring_lost = 1;
          ring_done = 1;
        end
      end else begin
        ring_reset_cycles = 0;
        if (ring_out_valid === 1'b1 && ring_pair_mode) begin
          ring_returns.push_back(ring_out_data);
          ring_return_cycles.push_back(ring_cycle);
          if (ring_returns.size() == 2) begin
            ring_busy = 0;
            ring_done = 1;
          end
        end else if (ring_out_valid === 1'b1) begin
          if (!ring_busy) begin
            fail($sformatf("ring frame %h returned with none in flight", ring_out_data));
          end else begin
            ring_frame_back = ring_out_data;
            ring_latency    = int'(ring_cycle - ring_sent_at);
            ring_busy       = 0;
            ring_done       = 1;
          end
        end else if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid is unknown");
        end
        if (ring_busy && ring_cycle - ring_sent_at > 40) begin
          fail($sformatf("ring frame %h never returned", ring_frame_send));
          ring_busy = 0;
          ring_lost = 1;
          ring_done = 1;
        end
      end
      ring_in_valid = 0;
      if (ring_pair_mode && ring_busy && !ring_pair_sent) begin
        ring_in_valid  = 1;
        ring_in_data   = ring_pair_frame;
        ring_pair_sent = 1;
        ring_pair_at   = ring_cycle;
      end
      if (ring_request && !ring_busy && ring_rst_n === 1'b1) begin
        ring_in_valid = 1;
        ring_in_data  = ring_frame_send;
        ring_busy     = 1;
        ring_sent_at  = ring_cycle;
        ring_request  = 0;
      end
    end
  end

  function automatic bit [47:0] make_frame(bit write, int address, bit [31:0] data, int node);
    return {data, 8'(address), 1'b0, 1'b0, write, 5'(node)};
  endfunction

  task automatic ring_transfer(input bit [47:0] frame, output bit [47:0] back,
                               output int latency, output bit lost);
    wait (!ring_busy && !ring_request);
    ring_frame_send = frame;
    ring_done       = 0;
    ring_lost       = 0;
    ring_request    = 1;
    wait (ring_done);
    back    = ring_frame_back;
    latency = ring_latency;
    lost    = ring_lost;
  endtask

  // A second frame one cycle after the first, while the first is held
  task automatic ring_pair(input bit [47:0] first, input bit [47:0] second, output bit [47:0] first_back,
                           output int first_latency, output bit [47:0] second_back,
                           output int second_latency);
    wait (!ring_busy && !ring_request);
    ring_returns.delete();
    ring_return_cycles.delete();
    ring_pair_mode  = 1;
    ring_pair_sent  = 0;
    ring_pair_frame = second;
    ring_frame_send = first;
    ring_done       = 0;
    ring_lost       = 0;
    ring_request    = 1;
    wait (ring_done);
    ring_pair_mode = 0;
    first_back     = '0;
    second_back    = '0;
    first_latency  = -1;
    second_latency = -1;
    foreach (ring_returns[index])
      if (ring_returns[index][15:0] == (second[15:0] | 16'h00C0) || ring_returns[index][15:0] == second[15:0]) begin
        second_back    = ring_returns[index];
        second_latency = int'(ring_return_cycles[index] - ring_pair_at);
      end else begin
        first_back    = ring_returns[index];
        first_latency = int'(ring_return_cycles[index] - ring_sent_at);
      end
  endtask

  task automatic reg_access(input bit write, input int address, input bit [31:0] write_data,
                            output bit [31:0] read_data, output bit error);
    bit [47:0] back;
    int        latency;
    bit        lost;
    ring_transfer(make_frame(write, address, write_data, ring_node_id), back, latency, lost);
    read_data = back[47:16];
    error     = back[7];
    if (lost) begin
      error = 1;
      return;
    end
    if (back[4:0] != ring_node_id || back[5] != write || back[6] != 1'b1 || back[15:8] != 8'(address) ||
        (write && back[47:16] != write_data))
      fail($sformatf("ring response %h to access of register %h is malformed", back, address));
    if (latency > RING_LIMIT)
      fail($sformatf("ring access of register %h took %0d ring cycles", address, latency));
  endtask

  task automatic reg_read(input int address, output bit [31:0] data);
    bit error;
    reg_access(0, address, 0, data, error);
    if (error)
      fail($sformatf("read of register %h returned error", address));
  endtask

  task automatic reg_write(input int address, input bit [31:0] data);
    bit [31:0] ignored;
    bit        error;
    reg_access(1, address, data, ignored, error);
    if (error)
      fail($sformatf("write of register %h returned error", address));
  endtask

  task automatic reg_expect(input int address, input bit [31:0] value, input bit [31:0] mask,
                            input string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address,
                     data, value, mask));
  endtask

  // ====================================================================
  // Sequence helpers
  // ====================================================================
  longint watchdog_limit = 40000;
  bit [31:0] id_register = '0;
  int        quiesce_handshakes = 0;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Every request taken has completed, but for at most one that waits
  // in the request register without having been looked up
  function automatic bit bench_quiesced();
    int waiting = 0;
    foreach (requests[id])
      if (!requests[id].completed) begin
        if (requests[id].first_output >= 0)
          return 0;
        waiting++;
      end
    return waiting <= 1 && responses.size() == 0 && !response_busy;
  endfunction

  function automatic bit bench_quiet();
    return requests.size() == 0 && !request_busy && directed.size() == 0 &&
           responses.size() == 0 && !response_busy;
  endfunction

  function automatic void report_open();
    int shown = 0;
    foreach (requests[id]) begin
      request_record record = requests[id];
      if (shown < 8)
        $display("OPEN  request %0d op %0d core %0d txn %0d line %h set %0d handshake %0d snoop %0d/%0d responded %b/%b l3 %0d/%0d completed %0d",
                 id, record.op, record.core, record.txn, record.line, record.set,
                 record.handshake_cycle, record.outcome.snoop, record.snoop_seen, record.responded,
                 record.outcome.snoop_targets, record.outcome.l3_read, record.l3_seen, record.completed);
      shown++;
    end
    $display("OPEN  %0d requests, %0d responses queued, request presented %0d, response presented %0d",
             requests.size(), responses.size(), request_busy, response_busy);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("INFO  requests %0d, completions %0d, snoops %0d, L3 requests %0d, responses %0d, forwards %0d, victims %0d, fills %0d, replays %0d",
             handshakes, completions, snoops_seen, l3_seen_count, responses_sent, forwards, victims,
             fill_transfers, replay_rises);
    $write("INFO  decision rows:");
    for (int row = 0; row < ROWS; row++)
      $write(" %0d", row_count[row]);
    $write("\n");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish(0);
  endtask

  task automatic drain(int limit, string what);
    longint start = cycle;
    requests_left = 0;
    while (!bench_quiet()) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: traffic did not drain in %0d cycles", what, limit));
        report_open();
        finish_run();
      end
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic wait_replays(int count, int limit, string what);
    longint start = cycle;
    while (replay_rises < count || replay_start >= 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: replay %0d did not start and end within %0d cycles", what, count, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_fatal(int limit, string what);
    longint start = cycle;
    while (!fatal_seen) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: fault_fatal did not rise within %0d cycles", what, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_snoops(int first_id, int count, int limit, string what);
    longint start = cycle;
    forever begin
      int seen = 0;
      for (int id = first_id; id < first_id + count; id++)
        if (snoop_left(id))
          seen++;
      if (seen == count)
        return;
      if (cycle - start > limit) begin
        fail($sformatf("%s: only %0d of %0d snoops left", what, seen, count));
        return;
      end
      @(posedge clk);
    end
  endtask

  function automatic void clear_bench_state();
    requests.delete();
    txn_owner.delete();
    for (int set = 0; set < SETS; set++)
      set_queue[set].delete();
    order_blockers.delete();
    slot_owner.delete();
    responses.delete();
    directed.delete();
    l2_copy.delete();

    // Dirty data in the caches is lost with the slice's directory
    foreach (latest_version[line])
      latest_version[line] = memory_of(line);
    model.clear();
    cores_holding    = 8'h00;
    request_busy     = 0;
    response_busy    = 0;
    expected_dropped = 0;
    ecc_pulses       = 0;
  endfunction

  // rst_n falls and rises away from any clock edge, or falls at once
  task automatic clk_reset(int low_cycles, bit stale_response, bit at_once = 0);
    if (!at_once) begin
      @(negedge clk);
      #(clk_period * 0.05);
    end
    rst_n = 0;
    ready_rise_cycle      = -1;
    first_handshake_cycle = -1;
    clear_bench_state();
    fatal_expected = 0;
    replay_allowed = 0;
    snoop_tolerant = 0;
    if (stale_response) begin
      response_current = '{core: 7, slot: 3, kind: 0, due: 0, request_id: 0, bogus: 1};
      response_busy    = 1;
      srsp_data        = {14'h0, 2'd0, 5'd3, 3'd7};
    end
    repeat (low_cycles) @(negedge clk);
    #(clk_period * 0.05);
    rst_n = 1;
    reset_release_cycle = cycle + 1;
  endtask

  task automatic wait_init();
    longint start = cycle;
    while (in_init) begin
      if (cycle - start > INIT_CYCLES + 200) begin
        fail("the slice never left initialization");
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  // The ring node learns of the end of initialization through a
  // synchronizer, so accesses up to four ring cycles after req_ready rises
  // may still be answered with error.
  task automatic wait_registers(string what);
    bit [31:0] data;
    bit        error;
    for (int attempt = 0; attempt < 12; attempt++) begin
      longint sent = cycle;
      reg_access(0, REG_STATUS, 0, data, error);
      if (!error) begin
        if (data[0] != 1)
          fail($sformatf("%s: STATUS reads %h, the first good answer after rst_n", what, data));
        if (attempt > 0)
          $display("INFO  %s: first good register answer %0d cycles after req_ready rose", what,
                   sent - ready_rise_cycle);
        return;
      end
      if (!in_init && sent > ready_rise_cycle + REGISTER_LAG)
        fail($sformatf("%s: a register access %0d cycles after req_ready rose returned error",
                       what, sent - ready_rise_cycle));
    end
    fail($sformatf("%s: no good register answer after initialization", what));
  endtask

  task automatic end_audit(int mismatches, int replays, int ecc_corrected, int ecc_uncorrected);
    reg_expect(REG_STATUS, 32'h1, 32'h3FF, "status at the end");
    reg_expect(REG_MISMATCHES, mismatches, '1, "MISMATCHES at the end");
    reg_expect(REG_REPLAYS, replays, '1, "REPLAYS at the end");
    reg_expect(REG_ECC_CORR, ecc_corrected, '1, "ECC_CORR at the end");
    reg_expect(REG_ECC_UNCORR, ecc_uncorrected, '1, "ECC_UNCORR at the end");
    reg_expect(REG_DROPPED, expected_dropped, '1, "DROPPED at the end");
    reg_expect(REG_FATAL_CAUSE, 0, '1, "FATAL_CAUSE at the end");
    if (ecc_pulses != ecc_corrected)
      fail($sformatf("fault_ecc pulsed %0d times, expected %0d", ecc_pulses, ecc_corrected));
  endtask

  task automatic clear_counters();
    for (int address = REG_MISMATCHES; address <= REG_DROPPED; address++)
      reg_write(address, 32'h0);
    expected_dropped = 0;
    ecc_pulses       = 0;
  endtask

  // ====================================================================
  // Line pools
  // ====================================================================
  function automatic bit [33:0] tag_of(int set, int index);
    return 34'h1_5A00_0000 ^ 34'(set * 1237) ^ (34'(index) << 20);
  endfunction

  function automatic void pool_clear();
    line_pool.delete();
  endfunction

  function automatic void pool_add(int first_set, int set_count, int tags);
    for (int set = first_set; set < first_set + set_count; set++)
      for (int index = 0; index < tags; index++)
        line_pool.push_back(make_line(tag_of(set, index), set));
  endfunction

  function automatic void traffic_random(int count, int percent, int ready_percent,
                                         int low_delay, int high_delay);
    traffic_mode      = MODE_RANDOM;
    requests_left     = count;
    request_percent   = percent;
    cmp_ready_percent = ready_percent;
    snp_ready_percent = ready_percent;
    l3_ready_percent  = ready_percent;
    delay_min         = low_delay;
    delay_max         = high_delay;
  endfunction

  task automatic run_until_sent(int limit);
    longint start = cycle;
    while (requests_left > 0 && cycle - start < limit)
      @(posedge clk);
  endtask

  // ====================================================================
  // Run: workload, R1 R7 R8
  // ====================================================================
  task automatic test_workload();
    real accepts;
    pool_clear();
    for (int set = 0; set < SETS; set++)
      line_pool.push_back(make_line(tag_of(set, 0), set));
    traffic_mode      = MODE_WORKLOAD;
    request_percent   = 100;
    requests_left     = 1 << 30;
    cmp_ready_percent = 100;
    snp_ready_percent = 100;
    l3_ready_percent  = 100;
    delay_min         = 1;
    delay_max         = 3;
    write_percent     = 40;
    wait_cycles(1500);
    window_open = 1;
    wait_cycles(14000);
    window_open = 0;
    drain(3000, "workload");
    accepts = window_count > 1 ? (window_count - 1) * 1000.0 / real'(window_last - window_first) : 0.0;
    $display("INFO  accepts_per_kcycle %0.1f in the workload mix", accepts);
    if (accepts < real'(ACCEPTS_FLOOR))
      fail($sformatf("workload mix: %0.1f accepts per kcycle, at least %0d required", accepts,
                     ACCEPTS_FLOOR));
    $display("FIGURE first_output_cycles %0d", first_output_max);
    $display("INFO  %0.2f snoop responses per request", real'(responses_sent) / real'(handshakes));
    $display("INFO  first output after 8, 9, 10, 11 cycles: %0d %0d %0d %0d", first_output_count[8],
             first_output_count[9], first_output_count[10], first_output_count[11]);
    $display("FIGURE workload_end_ns %0.3f", $realtime);

    response_burst();
    rate_mixes();
    end_audit(0, 0, 0, 0);
  endtask

  // ====================================================================
  // Workload: response burst and rate mixes, R7
  // ====================================================================
  // The burst lines double as the rate lines of their sets, so no set
  // holds more than six lines and the smallest WAYS takes no victim.
  function automatic bit [45:0] burst_line(int index);
    return make_line(tag_of(index * 8, RATE_TAG), index * 8);
  endfunction

  // Seven sharers of each line answer the ReadUnique of core 0 at once,
  // so responses wait at the port for hundreds of cycles in a row.
  task automatic response_burst();
    int responses_before;

    // Lines shared by cores 1 to 7
    for (int core = 1; core < 8; core++)
      for (int index = 0; index < BURST_LINES; index++)
        push_directed(OP_READ_SHARED, core, burst_line(index));
    drain(3000, "burst setup");

    // ReadUnique from core 0, responses from the cycle after each snoop
    delay_min        = 0;
    delay_max        = 0;
    response_waits   = 0;
    response_stalls  = 0;
    responses_before = responses_sent;
    response_watch   = 1;
    for (int index = 0; index < BURST_LINES; index++)
      push_directed(OP_READ_UNIQUE, 0, burst_line(index));
    drain(3000, "response burst");
    response_watch = 0;

    $display("INFO  response burst: srsp_ready low in %0d of %0d cycles with a response waiting",
             response_stalls, response_waits);
    if (responses_sent - responses_before != BURST_LINES * 7)
      fail($sformatf("response burst: %0d responses, expected %0d",
                     responses_sent - responses_before, BURST_LINES * 7));
    if (response_stalls != 0)
      fail($sformatf("response burst: srsp_ready low in %0d of %0d cycles while a snoop response waited, outside reset, replay and the fatal state",
                     response_stalls, response_waits));
  endtask

  // One step of a rate line: a miss makes an owner, the owner forwards to
  // a second sharer, and the two sharers give way to a new owner.
  function automatic void rate_request(bit [45:0] line);
    bit [7:0] owners  = holders_of(line, STATE_OWNED);
    bit [7:0] sharers = holders_of(line, STATE_SHARED);
    int       core    = pick_core(~(owners | sharers) & cores_active);
    if (owners == 0 && $countones(sharers) == 2)
      push_directed(OP_READ_UNIQUE, core, line);
    else if (sharers == 0 && $countones(owners) <= 1)
      push_directed(OP_READ_SHARED, core, line);
    else
      fail($sformatf("bench: rate line %h has owners %b and sharers %b", line, owners, sharers));
  endfunction

  // Brings one line of each visited set up to the number of holders
  task automatic rate_pass(int tag_index, int first_set, int step, int holders_wanted);
    for (int set = first_set; set < SETS; set += step) begin
      bit [45:0] line = make_line(tag_of(set, tag_index), set);
      if ($countones(holders_of(line, STATE_OWNED) | holders_of(line, STATE_SHARED)) < holders_wanted)
        rate_request(line);
    end
    drain(3000, "rate setup");
  endtask

  // Requests go to the sets in turn with req_valid held high, and the
  // window counts window_requests handshakes after the first RATE_WARM. With
  // fresh_passes zero every pass steps the same line again; otherwise each
  // pass takes the next line, and the lines run out after that many
  // passes. The bench queue is kept two deep, so each request is chosen
  // from the state that its set's previous completion left.
  task automatic rate_window(int first_tag, int fresh_passes, int window_requests,
                             output real accepts, output real per_request);
    longint start = cycle;
    int     handshakes_before = handshakes;
    int     issued = 0;
    int     responses_before = 0;
    bit     dry = 0;

    window_count = 0;
    window_first = -1;
    window_last  = -1;
    while (window_count < window_requests) begin
      if (!window_open && handshakes - handshakes_before >= RATE_WARM) begin
        window_open      = 1;
        responses_before = responses_sent;
      end
      while (directed.size() < 2 && (fresh_passes == 0 || issued < fresh_passes * SETS)) begin
        int tag_index = first_tag + (fresh_passes == 0 ? 0 : issued / SETS);
        if (set_queue[rate_set].size() != 0)
          fail($sformatf("bench: rate traffic reached set %0d while it is still open", rate_set));
        rate_request(make_line(tag_of(rate_set, tag_index), rate_set));
        rate_set = (rate_set + 1) % SETS;
        issued++;
      end
      if (window_open && !dry && directed.size() == 0 && !request_busy) begin
        fail("bench: rate traffic ran out of lines inside the window");
        dry = 1;
      end
      if (cycle - start > 8 * (RATE_WARM + window_requests)) begin
        fail($sformatf("rate window: %0d of %0d requests accepted in %0d cycles", window_count,
                       window_requests, cycle - start));
        break;
      end
      @(posedge clk);
    end
    window_open = 0;

    accepts     = window_count > 1 ? (window_count - 1) * 1000.0 / real'(window_last - window_first) : 0.0;
    per_request = window_count > 0 ? real'(responses_sent - responses_before) / real'(window_count) : 0.0;
  endtask

  task automatic rate_mixes();
    real mixed_accepts;
    real mixed_responses;
    real unique_accepts;
    real unique_responses;

    // Rate line owned in every set
    rate_pass(RATE_TAG, 0, 1, 1);

    // Fresh lines shared by two
    for (int pass = 0; pass < FRESH_PASSES; pass++) begin
      rate_pass(FRESH_TAG + pass, 0, 1, 1);
      rate_pass(FRESH_TAG + pass, 0, 1, 2);
    end

    // Each rate line takes ReadShared and ReadUnique in turn, so the mix
    // runs in passes of 512 of each and the window holds two of each.
    // ReadUnique to fresh lines follows without a gap.
    delay_min = 0;
    delay_max = 2;
    rate_set  = 0;
    rate_window(RATE_TAG, 0, MIXED_WINDOW, mixed_accepts, mixed_responses);
    rate_window(FRESH_TAG, FRESH_PASSES, UNIQUE_WINDOW, unique_accepts, unique_responses);
    drain(3000, "rate mixes");
    delay_min = 1;
    delay_max = 3;

    $display("INFO  accepts_per_kcycle %0.1f at %0.2f snoop responses per request", mixed_accepts,
             mixed_responses);
    $display("FIGURE accepts_per_kcycle %0.1f", unique_accepts);
    $display("FIGURE snoop_responses_per_request %0.2f", unique_responses);
    if (mixed_accepts < real'(ACCEPTS_FLOOR))
      fail($sformatf("%0.1f accepts per kcycle at %0.2f snoop responses per request, at least %0d required",
                     mixed_accepts, mixed_responses, ACCEPTS_FLOOR));
    if (unique_accepts < real'(ACCEPTS_FLOOR))
      fail($sformatf("%0.1f accepts per kcycle at %0.2f snoop responses per request, at least %0d required",
                     unique_accepts, unique_responses, ACCEPTS_FLOOR));
    if (unique_responses < RESPONSES_FLOOR)
      fail($sformatf("ReadUnique mix gave %0.2f snoop responses per request, at least %0.2f required",
                     unique_responses, RESPONSES_FLOOR));
  endtask

  // ====================================================================
  // Run: random, R9
  // ====================================================================
  // Three sets get twelve lines each, so misses there take victims.
  task automatic test_random();
    pool_clear();
    pool_add(10, 3, 12);
    pool_add(100, 8, 3);
    pool_add(300, 8, 1);
    reserved_percent = 4;
    reserved_noise   = 1;
    write_percent    = 40;
    traffic_random(1400, 70, 70, 1, 25);
    for (int round = 0; round < 6 && requests_left > 0; round++) begin
      wait_cycles(900);
      outputs_blocked = 1;
      wait_cycles(round == 2 ? 300 : 40);
      outputs_blocked = 0;
    end
    run_until_sent(8000);
    drain(6000, "random");
    if (row_count[ROW_VICTIM] == 0 || row_count[ROW_RS_OWNED_OTHER] == 0 ||
        row_count[ROW_RU_OWNED_OTHER] == 0 || row_count[ROW_RESERVED] == 0 ||
        row_count[ROW_CU_SHARED_IN] == 0 || row_count[ROW_EV_SHARED_IN] == 0)
      fail("random traffic missed a decision row that it must reach");
    end_audit(0, 0, 0, 0);
  endtask

  // ====================================================================
  // Run: conflict
  // ====================================================================
  task automatic test_conflict();
    bit [45:0] line_a, line_a2, line_b;
    bit [45:0] tracker_lines [TRACKER + 1];
    int        first;

    // Many cores on few sets, one of them over-full
    pool_clear();
    pool_add(20, 2, 4);
    pool_add(22, 1, 10);
    reserved_percent = 2;
    traffic_random(500, 100, 100, 1, 12);
    run_until_sent(6000);
    drain(4000, "conflict traffic");

    // A blocked request holds back a younger one to a free set
    line_a  = make_line(tag_of(40, 0), 40);
    line_a2 = make_line(tag_of(40, 1), 40);
    line_b  = make_line(tag_of(41, 0), 41);
    push_directed(OP_READ_SHARED, 1, line_a);
    drain(500, "blocking setup");
    cores_holding = 8'h02;
    first = next_request_id;
    push_directed(OP_READ_UNIQUE, 2, line_a);
    push_directed(OP_READ_SHARED, 3, line_a2);
    push_directed(OP_READ_SHARED, 4, line_b);
    wait_snoops(first, 1, 200, "blocking");
    wait_cycles(150);
    for (int id = first + 1; id <= first + 2; id++)
      if (has_output(id))
        fail($sformatf("request %0d left a message while an older request to set 40 was open", id));
    release_cores(8'h02);
    drain(800, "blocking");

    // Two requests to one line from one core, served in arrival order
    push_directed(OP_READ_SHARED, 5, line_b);
    push_directed(OP_READ_UNIQUE, 5, line_b);
    drain(400, "one line twice");

    // Full tracker: 32 requests wait on snoop responses, the 33rd waits
    for (int index = 0; index <= TRACKER; index++) begin
      tracker_lines[index] = make_line(tag_of(200 + index, 0), 200 + index);
      push_directed(OP_READ_SHARED, 0, tracker_lines[index]);
    end
    drain(2000, "tracker setup");
    cores_holding = 8'h01;
    first = next_request_id;
    for (int index = 0; index < TRACKER; index++)
      push_directed(OP_READ_SHARED, 1, tracker_lines[index]);
    push_directed(OP_READ_SHARED, 2, tracker_lines[TRACKER]);
    wait_snoops(first, TRACKER, 800, "full tracker");
    wait_cycles(60);
    reg_expect(REG_STATUS, TRACKER << 4, 32'h3F0, "outstanding slots with a full tracker");
    if (has_output(first + TRACKER))
      fail("a 33rd request was looked up with 32 slots outstanding");
    release_cores(8'h01);
    drain(3000, "full tracker");
    end_audit(0, 0, 0, 0);
  endtask

  // ====================================================================
  // Run: replay, R2 R4
  // ====================================================================
  // Sets hold at most two lines here and in the other fault runs, so no
  // victim is chosen and the round-robin pointer plays no part.
  task automatic test_replay();
    pool_clear();
    pool_add(60, 96, 1);
    pool_add(160, 16, 2);
    write_percent  = 40;
    replay_allowed = 1;
    traffic_random(1 << 30, 100, 90, 4, 40);
    wait_cycles(800);
    reg_write(REG_INJECT, 32'h01);
    wait_replays(1, 800, "request-lane mismatch");
    if (responses_at_replay == 0)
      fail("no snoop response was in flight when the replay started");
    reg_expect(REG_INJECT, 0, 32'hFFF, "INJECT after its one-shot acted");
    reg_expect(REG_MISMATCH_LOG, 32'h8000_0800, 32'h8000_FF60, "log of a request-field mismatch");
    wait_cycles(600);
    reg_write(REG_INJECT, 32'h80);
    wait_replays(2, 800, "response-lane mismatch");
    if (responses_at_replay == 0)
      fail("no snoop response was in flight when the second replay started");
    reg_expect(REG_MISMATCH_LOG, 32'h8000_8020, 32'h8000_FF60, "log of a response mismatch");
    wait_cycles(600);

    // R4 allocation mismatch in traffic
    reg_write(REG_INJECT, 32'h20);
    wait_replays(3, 800, "allocation mismatch");
    reg_expect(REG_MISMATCH_LOG, 32'h8000_0100, 32'h8000_FF60, "log of an allocation mismatch");
    wait_cycles(400);
    drain(4000, "replay");
    if (replay_longest > REPLAY_LIMIT)
      fail($sformatf("a replay lasted %0d cycles", replay_longest));
    end_audit(3, 3, 0, 0);

    // Ingress advance injected on a request taken and on one blocked
    ingress_injection(10'h100, 0, 250, "INJECT bit 8, request taken");
    ingress_injection(10'h100, 1, 252, "INJECT bit 8, request blocked");
    ingress_injection(10'h200, 0, 254, "INJECT bit 9, request taken");
    ingress_injection(10'h200, 1, 256, "INJECT bit 9, request blocked");
  endtask

  // ====================================================================
  // Ingress advance injections
  // ====================================================================
  // Each case starts from a reset, because MISMATCH_LOG keeps the last
  // mismatch and only rst_n clears it. Request B takes the injection,
  // either taken at once or blocked behind request A to its set while
  // core 0 holds the response to A's snoop, and C to another set follows.
  task automatic ingress_injection(bit [9:0] inject, bit blocked, int set, string what);
    bit [45:0] line_a = make_line(tag_of(set, 0), set);
    bit [45:0] line_b = make_line(tag_of(set, 1), set);
    bit [45:0] line_c = make_line(tag_of(set + 1, 0), set + 1);
    int        handshakes_before;
    int        completions_before;
    int        replays_before;
    int        first;

    restart(what);
    replay_allowed     = 1;
    replay_longest     = 0;
    handshakes_before  = handshakes;
    completions_before = completions;
    replays_before     = replay_rises;

    // Set held by A
    if (blocked) begin
      push_directed(OP_READ_SHARED, 0, line_a);
      drain(400, what);
      cores_holding = 8'h01;
      first = next_request_id;
      push_directed(OP_READ_SHARED, 1, line_a);
      wait_snoops(first, 1, 200, what);
    end

    // Injection on B
    reg_write(REG_INJECT, 32'(inject));
    reg_expect(REG_INJECT, 32'(inject), '1, {what, ": INJECT armed before B is presented"});
    push_directed(OP_READ_UNIQUE, 2, line_b);
    push_directed(OP_READ_SHARED, 3, line_c);
    wait_replays(replays_before + 1, 600, what);
    if (blocked) begin
      wait_cycles(40);
      release_cores(8'h01);
    end
    drain(800, what);

    // One replay, each request completed once, no fatal fault
    if (replay_rises != replays_before + 1)
      fail($sformatf("%s: fault_replay rose %0d times, expected once", what,
                     replay_rises - replays_before));
    if (replay_longest > REPLAY_LIMIT)
      fail($sformatf("%s: the replay lasted %0d cycles", what, replay_longest));
    if (completions - completions_before != handshakes - handshakes_before)
      fail($sformatf("%s: %0d completions for %0d requests", what,
                     completions - completions_before, handshakes - handshakes_before));
    reg_expect(REG_MISMATCHES, 1, '1, {what, ": MISMATCHES"});
    reg_expect(REG_REPLAYS, 1, '1, {what, ": REPLAYS"});
    reg_expect(REG_MISMATCH_LOG, 32'h8000_0100, 32'h8000_FF60, {what, ": MISMATCH_LOG"});
    reg_expect(REG_INJECT, 0, '1, {what, ": INJECT after its one-shot acted"});
    reg_expect(REG_STATUS, 32'h1, 32'h3FF, {what, ": STATUS"});
    reg_expect(REG_FATAL_CAUSE, 0, '1, {what, ": FATAL_CAUSE"});
  endtask

  // ====================================================================
  // Run: replay_blocked, R3
  // ====================================================================
  task automatic test_replay_blocked();
    bit [45:0] shared_line = make_line(tag_of(300, 0), 300);
    bit [45:0] owned_line  = make_line(tag_of(301, 0), 301);
    int        first;
    bit        stalled;
    push_directed(OP_READ_SHARED, 0, shared_line);
    push_directed(OP_READ_SHARED, 1, shared_line);
    push_directed(OP_READ_SHARED, 0, owned_line);
    drain(600, "blocked setup");

    // Responses of cores 0 and 1 stay in flight into the replay
    cores_holding = 8'h03;
    first = next_request_id;
    push_directed(OP_READ_UNIQUE, 2, shared_line);
    wait_snoops(first, 1, 200, "blocked setup");
    outputs_blocked = 1;
    push_directed(OP_READ_SHARED, 3, make_line(tag_of(302, 0), 302));
    push_directed(OP_READ_SHARED, 4, owned_line);
    push_directed(OP_READ_SHARED, 5, make_line(tag_of(303, 0), 303));
    wait_cycles(60);
    replay_allowed = 1;
    reg_write(REG_INJECT, 32'h01);
    push_directed(OP_READ_SHARED, 6, make_line(tag_of(304, 0), 304));
    wait_cycles(16);
    release_cores(8'h03);
    wait_replays(1, 600, "blocked replay");
    if (replay_longest > REPLAY_LIMIT)
      fail($sformatf("replay with blocked outputs lasted %0d cycles, limit %0d", replay_longest,
                     REPLAY_LIMIT));
    $display("INFO  replay with blocked outputs lasted %0d cycles", replay_longest);
    wait_cycles(100);
    outputs_blocked = 0;
    drain(2000, "blocked replay");

    // Output credit runs out while every output is held
    replay_allowed = 0;
    outputs_blocked = 1;
    for (int index = 0; index < 40; index++)
      push_directed(OP_READ_SHARED, index % 8, make_line(tag_of(310 + index, 0), 310 + index));
    stalled = 0;
    for (int round = 0; round < 8 && !stalled; round++) begin
      int handshakes_before = handshakes;
      wait_cycles(80);
      stalled = handshakes == handshakes_before && directed.size() != 0;
    end
    if (!stalled)
      fail("the slice never stalled for output credit with every output held");
    wait_cycles(100);
    outputs_blocked = 0;
    drain(2000, "credit stall");

    // Replay of a full tracker with a burst of responses in flight
    for (int index = 0; index < TRACKER; index++) begin
      push_directed(OP_READ_SHARED, 0, make_line(tag_of(360 + index, 0), 360 + index));
      push_directed(OP_READ_SHARED, 1, make_line(tag_of(360 + index, 0), 360 + index));
    end
    drain(2000, "full replay setup");
    cores_holding = 8'h03;
    first = next_request_id;
    for (int index = 0; index < TRACKER; index++)
      push_directed(OP_READ_UNIQUE, 2, make_line(tag_of(360 + index, 0), 360 + index));
    wait_snoops(first, TRACKER, 800, "full replay setup");
    outputs_blocked = 1;
    replay_allowed  = 1;
    replay_longest  = 0;
    reg_write(REG_INJECT, 32'h80);
    delay_min = 1;
    delay_max = 1;
    release_cores(8'h03);
    wait_replays(2, 600, "full tracker replay");
    if (replay_longest > REPLAY_LIMIT)
      fail($sformatf("replay of a full tracker lasted %0d cycles, limit %0d", replay_longest,
                     REPLAY_LIMIT));
    $display("INFO  replay of a full tracker lasted %0d cycles", replay_longest);
    wait_cycles(50);
    outputs_blocked = 0;
    drain(3000, "full tracker replay");

    // Every restored entry reads back as the requests left it
    for (int index = 0; index < TRACKER; index++)
      push_directed(OP_READ_SHARED, 3, make_line(tag_of(360 + index, 0), 360 + index));
    drain(2000, "read-back after the replay");
    end_audit(2, 2, 0, 0);
  endtask

  // ====================================================================
  // Run: fatal, R4 R5
  // ====================================================================
  task automatic fatal_hold(string what);
    wait_cycles(300);
    reg_expect(REG_STATUS, 32'h4, 32'h4, {what, ": STATUS fatal bit"});
  endtask

  task automatic restart(string what);
    traffic_mode = MODE_IDLE;
    requests_left = 0;
    clk_reset(24, 0);
    wait_init();
    wait_registers(what);
    reg_expect(REG_FATAL_CAUSE, 0, '1, {what, ": FATAL_CAUSE after rst_n"});
    reg_expect(REG_INJECT, 0, '1, {what, ": INJECT after rst_n"});
  endtask

  task automatic test_fatal();
    bit [31:0] mismatches;
    bit [31:0] cause;
    int        first;
    int        replays_before;

    // R4 allocation mismatch, four live slots
    for (int index = 0; index < 4; index++)
      push_directed(OP_READ_SHARED, 0, make_line(tag_of(400 + index, 0), 400 + index));
    drain(600, "allocation setup");
    cores_holding = 8'h01;
    first = next_request_id;
    for (int index = 0; index < 4; index++)
      push_directed(OP_READ_SHARED, 1, make_line(tag_of(400 + index, 0), 400 + index));
    wait_snoops(first, 4, 300, "allocation setup");
    replay_allowed = 1;
    reg_write(REG_INJECT, 32'h20);
    push_directed(OP_READ_SHARED, 2, make_line(tag_of(404, 0), 404));
    push_directed(OP_READ_UNIQUE, 3, make_line(tag_of(405, 0), 405));
    wait_replays(1, 600, "allocation mismatch");
    reg_expect(REG_MISMATCH_LOG, 32'h8000_0100, 32'h8000_FF60, "log of an allocation mismatch");
    release_cores(8'h01);
    drain(1500, "allocation mismatch");
    end_audit(1, 1, 0, 0);
    clear_counters();

    // A request marked at its lookup takes a high slot and completes
    push_directed(OP_READ_SHARED, 6, make_line(tag_of(460, 0), 460));
    for (int index = 0; index < 28; index++)
      push_directed(OP_READ_SHARED, 0, make_line(tag_of(420 + index, 0), 420 + index));
    drain(1500, "high slot setup");
    cores_holding = 8'h01;
    first = next_request_id;
    for (int index = 0; index < 28; index++)
      push_directed(OP_READ_SHARED, 1, make_line(tag_of(420 + index, 0), 420 + index));
    wait_snoops(first, 28, 800, "high slot setup");
    wait_cycles(20);
    reg_expect(REG_STATUS, 28 << 4, 32'h3F0, "outstanding slots with 28 snoops held");
    reg_write(REG_INJECT, 32'h01);
    first = next_request_id;
    push_directed(OP_READ_SHARED, 2, make_line(tag_of(460, 0), 460));

    // An unmarked request to the same set then waits in the request
    // register, so the marked slot must keep the mark of its own request.
    push_directed(OP_READ_SHARED, 3, make_line(tag_of(460, 0), 460));
    wait_replays(2, 600, "high slot");
    while (!request_done(first))
      @(posedge clk);
    wait_cycles(40);
    if (replay_rises != 2)
      fail($sformatf("%0d replays for one mismatch on a request in a high slot", replay_rises - 1));
    release_cores(8'h01);
    drain(2000, "high slot");
    end_audit(1, 1, 0, 0);
    clear_counters();

    // Second mismatch on one request through the persistent bit 1
    pool_clear();
    pool_add(410, 8, 2);
    traffic_random(1 << 30, 50, 80, 1, 15);
    wait_cycles(300);
    fatal_expected = 1;
    reg_write(REG_INJECT, 32'h02);
    wait_fatal(1500, "persistent request mismatch");
    fatal_hold("persistent request mismatch");
    reg_expect(REG_FATAL_CAUSE, 32'h01, '1, "cause of a second mismatch");
    reg_read(REG_MISMATCHES, mismatches);
    if (mismatches < 2)
      fail($sformatf("MISMATCHES reads %0d after a second mismatch", mismatches));
    restart("persistent request mismatch");

    // R5 persistent hazard mismatch
    traffic_random(1 << 30, 50, 80, 1, 15);
    wait_cycles(300);
    fatal_expected = 1;
    replay_allowed = 1;
    reg_write(REG_INJECT, 32'h10);
    wait_fatal(1500, "persistent hazard mismatch");
    fatal_hold("persistent hazard mismatch");
    reg_read(REG_FATAL_CAUSE, cause);
    if (cause[1:0] == 0 || cause[31:2] != 0)
      fail($sformatf("FATAL_CAUSE reads %h after persistent hazard mismatches", cause));
    restart("persistent hazard mismatch");

    // Twin comparator: bit 10 inverts the twin's commit strobe alone,
    // so the slice commits as usual and only the twin check reports.
    traffic_random(1 << 30, 50, 80, 1, 15);
    wait_cycles(300);
    fatal_expected = 1;
    replays_before = replay_rises;
    reg_write(REG_INJECT, 32'h400);
    wait_fatal(600, "twin commit strobe");
    if (replay_rises != replays_before)
      fail($sformatf("twin commit strobe: %0d replays before the fatal fault",
                     replay_rises - replays_before));
    fatal_hold("twin commit strobe");
    reg_expect(REG_FATAL_CAUSE, 32'h40, '1, "cause of a twin comparator difference");
    reg_expect(REG_INJECT, 0, '1, "INJECT after bit 10 acted");
    restart("twin commit strobe");

    // Twin replay sequence: bit 11 drops the twin's first slot replay
    // event of a replay that bit 0 starts, with four slots live
    for (int index = 0; index < 4; index++)
      push_directed(OP_READ_SHARED, 0, make_line(tag_of(470 + index, 0), 470 + index));
    drain(600, "twin sequence setup");
    cores_holding = 8'h01;
    first = next_request_id;
    for (int index = 0; index < 4; index++)
      push_directed(OP_READ_SHARED, 1, make_line(tag_of(470 + index, 0), 470 + index));
    wait_snoops(first, 4, 300, "twin sequence setup");
    replay_allowed = 1;
    fatal_expected = 1;
    replays_before = replay_rises;
    reg_write(REG_INJECT, 32'h801);
    push_directed(OP_READ_SHARED, 2, make_line(tag_of(474, 0), 474));
    wait_fatal(600, "twin slot replay event");
    if (!fatal_in_replay)
      fail("twin slot replay event: fault_fatal rose outside a replay");
    if (replay_rises != replays_before + 1)
      fail($sformatf("twin slot replay event: %0d replays, expected one",
                     replay_rises - replays_before));
    release_cores(8'h01);
    fatal_hold("twin slot replay event");
    reg_expect(REG_FATAL_CAUSE, 32'h40, '1, "cause of a twin sequence difference");
    reg_expect(REG_INJECT, 0, '1, "INJECT after bits 0 and 11 acted");
    reg_expect(REG_MISMATCHES, 1, '1, "MISMATCHES after the twin sequence difference");
    reg_expect(REG_REPLAYS, 0, '1, "REPLAYS after a replay stopped by the fatal state");
    restart("twin slot replay event");

    // Clean restart
    traffic_random(300, 60, 80, 1, 15);
    run_until_sent(3000);
    drain(3000, "restart after fatal");
    end_audit(0, 0, 0, 0);
  endtask

  // ====================================================================
  // Run: ecc
  // ====================================================================
  task automatic test_ecc();
    bit [45:0] line_a = make_line(tag_of(123, 0), 123);
    bit [45:0] line_b = make_line(tag_of(124, 0), 124);
    bit [31:0] log;
    int        way;

    // Every word that initialization wrote holds the code of its own set
    // and way, so an Evict that misses in each set reads them all clean
    // and writes nothing.
    for (int set = 0; set < SETS; set++)
      push_directed(OP_EVICT, set % 8, make_line(tag_of(set, 3), set));
    drain(4000, "initialized sets");
    end_audit(0, 0, 0, 0);

    reg_write(REG_INJECT, 32'h04);
    reg_expect(REG_INJECT, 32'h04, 32'hFFF, "INJECT armed while idle");
    push_directed(OP_READ_SHARED, 1, line_a);
    drain(400, "single-bit write");
    way = model.way_of(line_a);
    reg_expect(REG_INJECT, 0, 32'hFFF, "INJECT after the single-bit write");
    if (ecc_pulses != 0)
      fail("fault_ecc pulsed before the corrupted entry was read");
    push_directed(OP_READ_SHARED, 2, line_a);
    drain(400, "single-bit read");
    wait_cycles(10);
    if (ecc_pulses != 1)
      fail($sformatf("fault_ecc pulsed %0d times for one corrected error", ecc_pulses));
    reg_expect(REG_ECC_CORR, 1, '1, "ECC_CORR after one corrected error");
    reg_read(REG_ECC_LOG, log);
    if (!log[31] || log[8:0] != 9'(123) || log[12:9] != 4'(way) || log[19:13] == 0)
      fail($sformatf("ECC_LOG reads %h, expected valid, set 123, way %0d and a syndrome", log, way));

    // Function is unchanged after the correction
    pool_clear();
    pool_add(120, 8, 2);
    traffic_random(200, 60, 80, 1, 10);
    run_until_sent(2000);
    drain(2000, "after correction");
    if (ecc_pulses != 1)
      fail("fault_ecc pulsed again after the entry was rewritten");
    end_audit(0, 0, 1, 0);

    // Double-bit error
    reg_write(REG_INJECT, 32'h08);
    push_directed(OP_READ_SHARED, 3, line_b);
    drain(400, "double-bit write");
    fatal_expected = 1;
    push_directed(OP_READ_SHARED, 4, line_b);
    wait_fatal(400, "double-bit read");
    fatal_hold("double-bit read");
    reg_expect(REG_FATAL_CAUSE, 32'h04, '1, "cause of an uncorrectable entry");
    reg_expect(REG_ECC_UNCORR, 1, '1, "ECC_UNCORR after one uncorrectable error");
    restart("double-bit read");
    traffic_random(200, 60, 80, 1, 10);
    run_until_sent(2000);
    drain(2000, "restart after double-bit");
    end_audit(0, 0, 0, 0);
  endtask

  // ====================================================================
  // Run: ring
  // ====================================================================
  task automatic test_ring();
    bit [31:0] data;
    bit [31:0] id_value;
    bit        error;
    bit [47:0] frame;
    bit [47:0] back;
    int        latency;
    bit        lost;
    int        ways_read;
    int        unlisted [9] = '{8'h0C, 8'h0D, 8'h0F, 8'h10, 8'h40, 8'h7F, 8'h80, 8'hFE, 8'hFF};
    int        first;

    // Identity, and the way count for the model
    reg_read(REG_ID, id_value);
    ways_read = int'(id_value[19:16]);
    if (id_value[15:0] != 16'h4D44 || id_value[31:20] != 0 || ways_read < 6 || ways_read > 10)
      fail($sformatf("ID reads %h", id_value));
    else if (ways_read != model.ways) begin
      note($sformatf("the slice has %0d ways", ways_read));
      model = new(ways_read);
    end
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_expect(REG_ID, id_value, '1, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h1, '1, "STATUS when idle");
    for (int address = REG_ECC_LOG; address <= REG_FATAL_CAUSE; address++) begin
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 0, '1, "log after a write");
    end

    // CONTROL and quiesce
    reg_expect(REG_CONTROL, 0, '1, "CONTROL after reset");
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 0, '1, "CONTROL unused bits");
    reg_write(REG_CONTROL, 32'h1);
    reg_expect(REG_CONTROL, 1, '1, "CONTROL quiesce");
    first = next_request_id;
    push_directed(OP_READ_SHARED, 1, make_line(tag_of(77, 0), 77));
    wait_cycles(200);
    if (has_output(first))
      fail("a request was looked up while quiesced");
    reg_expect(REG_STATUS, 32'h9, 32'h3FF, "STATUS while quiesced");
    reg_write(REG_CONTROL, 32'h0);
    drain(400, "after quiesce");
    reg_expect(REG_STATUS, 32'h1, 32'h3FF, "STATUS after quiesce");

    // INJECT reads back while no event can use it
    reg_expect(REG_INJECT, 0, '1, "INJECT after reset");
    reg_write(REG_INJECT, 32'h10);
    reg_expect(REG_INJECT, 32'h10, '1, "INJECT persistent bit");
    reg_write(REG_INJECT, 32'hFFFF_F000);
    reg_expect(REG_INJECT, 0, '1, "INJECT unused bits");

    // Bits 8 to 11 act only on a request presented or a slot replay, so
    // they must hold while the port is idle. They are written to zero
    // before traffic.
    reg_write(REG_INJECT, 32'h0000_0F00);
    reg_expect(REG_INJECT, 32'hF00, '1, "INJECT ingress and twin bits while idle");
    reg_write(REG_INJECT, 32'h0);
    reg_expect(REG_INJECT, 0, '1, "INJECT written to zero");

    // Counters clear on any write
    for (int slot = 0; slot < 3; slot++)
      schedule_response(5, slot * 7, 0, 0, 1);
    wait_cycles(60);
    reg_expect(REG_DROPPED, 3, '1, "DROPPED after three responses to free slots");
    reg_write(REG_DROPPED, 32'h0000_ABCD);
    reg_expect(REG_DROPPED, 0, '1, "DROPPED after a write");
    expected_dropped = 0;
    for (int address = REG_MISMATCHES; address <= REG_ECC_UNCORR; address++) begin
      reg_write(address, 32'h5A5A_5A5A);
      reg_expect(address, 0, '1, "counter after a write");
    end
    reg_expect(REG_ECC_LOG, 0, 32'h8000_0000, "ECC_LOG after reset");
    reg_expect(REG_MISMATCH_LOG, 0, 32'h8000_0000, "MISMATCH_LOG after reset");
    reg_expect(REG_FATAL_CAUSE, 0, '1, "FATAL_CAUSE after reset");

    // Unlisted addresses answer with error
    foreach (unlisted[index]) begin
      reg_access(0, unlisted[index], 0, data, error);
      if (!error)
        fail($sformatf("read of unlisted address %h did not return error", unlisted[index]));
      reg_access(1, unlisted[index], 32'h1, data, error);
      if (!error)
        fail($sformatf("write of unlisted address %h did not return error", unlisted[index]));
    end

    // Frames for other nodes, and answered frames, pass in one cycle
    for (int index = 0; index < 8; index++) begin
      int node = index < 4 ? (ring_node_id + 1 + index * 5) % 32 : ring_node_id;
      frame = {random_word(), 8'(random_word()), 1'b0, 1'b0, 1'(index), 5'(node)};
      if (index >= 4)
        frame[7:6] = 2'(1 + 2 * (index % 2));
      ring_transfer(frame, back, latency, lost);
      if (back != frame || latency != 1)
        fail($sformatf("frame %h came back as %h after %0d cycles", frame, back, latency));
    end

    // A second frame while the first is held: error for this node,
    // forwarded for another
    for (int index = 0; index < 2; index++) begin
      bit [47:0] first_back;
      bit [47:0] second_back;
      int        first_latency;
      int        second_latency;
      bit [47:0] second = make_frame(0, REG_STATUS, 32'h0BAD_F00D, index == 0 ? ring_node_id : ring_node_id ^ 5'h10);
      ring_pair(make_frame(0, REG_ID, 0, ring_node_id), second, first_back, first_latency, second_back,
                second_latency);
      if (first_back != {id_value, 8'(REG_ID), 8'(ring_node_id) | 8'h40} || first_latency > RING_LIMIT)
        fail($sformatf("held access came back as %h after %0d cycles", first_back, first_latency));
      if (second_back != (index == 0 ? (second | 48'hC0) : second) || second_latency != 1)
        fail($sformatf("frame %h sent while another was held came back as %h after %0d cycles", second,
                       second_back, second_latency));
    end

    // Accesses during traffic
    pool_clear();
    pool_add(80, 16, 2);
    traffic_random(600, 70, 80, 1, 20);
    for (int index = 0; index < 10; index++) begin
      reg_read(REG_STATUS, data);
      if (data[0] != 1 || data[3:1] != 0 || data[9:4] > TRACKER || data[31:10] != 0)
        fail($sformatf("STATUS reads %h during traffic", data));
      reg_expect(REG_ID, id_value, '1, "ID during traffic");
      reg_write(REG_CONTROL, 32'h0);
      reg_expect(REG_DROPPED, 0, '1, "DROPPED during traffic");
    end

    // Quiesce in mid-traffic, as before a reset of the slice alone
    reg_write(REG_CONTROL, 32'h1);
    quiesce_handshakes = handshakes;
    for (int attempt = 0; attempt < 20; attempt++) begin
      reg_read(REG_STATUS, data);
      if (data[3] && data[9:4] == 0)
        break;
    end
    if (!data[3] || data[9:4] != 0 || !bench_quiesced())
      fail($sformatf("STATUS reads %h after quiesce with requests waiting", data));
    wait_cycles(100);
    if (handshakes > quiesce_handshakes + 1)
      fail($sformatf("%0d requests were taken after CONTROL quiesce took effect",
                     handshakes - quiesce_handshakes));
    reg_write(REG_CONTROL, 32'h0);
    run_until_sent(6000);
    drain(3000, "ring traffic");
    end_audit(0, 0, 0, 0);
  endtask

  // ====================================================================
  // Run: reset_clk, R6
  // ====================================================================
  task automatic test_reset_clk();
    bit [31:0] data;
    bit        error;

    pool_clear();
    pool_add(500, 8, 3);
    write_percent = 40;
    traffic_random(1 << 30, 70, 80, 1, 20);
    wait_cycles(1200);

    fork
      // rst_n falls before the access reaches the clk domain
      begin
        wait (ring_busy);
        @(posedge ring_clk);
        #0.3;
        clk_reset(100, 1, 1);
      end
      begin
        bit [47:0] frame;
        bit [47:0] back;
        int        latency;
        bit        lost;

        // An access cut by rst_n, then one while rst_n is low
        reg_access(0, REG_STATUS, 0, data, error);
        if (!error)
          fail("a register access cut by rst_n did not return error");
        wait (rst_n == 1'b0);
        repeat (4) @(posedge ring_clk);
        frame = make_frame(1, REG_CONTROL, 32'h1234_5678, ring_node_id);
        ring_transfer(frame, back, latency, lost);
        if (back != (frame | 48'hC0) || latency != 1)
          fail($sformatf("access during rst_n came back as %h after %0d cycles", back, latency));
        wait (rst_n == 1'b1);

        // First ring cycle after the reset, then until initialization ends
        reg_access(0, REG_STATUS, 0, data, error);
        if (!error)
          fail("an access in the first ring cycle after rst_n did not return error");
        while (in_init) begin
          reg_access(0, REG_STATUS, 0, data, error);
          if (!error && data[0] != 1)
            fail("a register access during initialization was answered");
        end
        wait_registers("reset_clk");
      end
    join
    wait_init();
    wait_cycles(2);
    if (first_handshake_cycle != ready_rise_cycle)
      fail($sformatf("the request held during reset was taken in cycle %0d, req_ready rose in cycle %0d",
                     first_handshake_cycle, ready_rise_cycle));
    wait_cycles(1500);
    drain(4000, "reset_clk");
    if (expected_dropped != 1)
      fail("the response held through reset was not taken");
    end_audit(0, 0, 0, 0);
  endtask

  // ====================================================================
  // Run: reset_ring
  // ====================================================================
  task automatic test_reset_ring();
    bit [47:0] back;
    int        latency;
    bit        lost;
    int        handshakes_before;

    // Core 7 sends only stray responses, which the slice drops
    cores_active = 8'h7F;
    pool_clear();
    pool_add(450, 8, 3);
    traffic_random(1 << 30, 70, 90, 1, 15);
    wait_cycles(600);
    for (int index = 0; index < 5; index++)
      schedule_response(7, random_range(0, TRACKER - 1), 0, 0, 1);
    wait_cycles(80);
    reg_expect(REG_DROPPED, 5, '1, "DROPPED after stray responses");

    // A write that clears DROPPED is cut by ring_rst_n in flight
    fork
      ring_transfer(make_frame(1, REG_DROPPED, 0, ring_node_id), back, latency, lost);
      begin
        wait (ring_busy);
        #(ring_period * 1.5);
        ring_rst_n = 0;
      end
    join
    if (!lost)
      fail("the access cut by ring_rst_n returned a response");
    expected_dropped = 0;
    handshakes_before = handshakes;
    repeat (8) @(posedge ring_clk);
    if (handshakes == handshakes_before)
      fail("requests stopped during ring_rst_n");
    @(posedge ring_clk);
    #(ring_period * 0.4);
    ring_rst_n = 1;

    // The node takes frames from the third edge after ring_rst_n rises,
    // which is where this first access is sampled.
    repeat (2) @(posedge ring_clk);
    reg_expect(REG_DROPPED, 0, '1, "DROPPED in the first ring cycle after ring_rst_n");
    reg_expect(REG_STATUS, 32'h1, 32'h0F, "STATUS after ring_rst_n");
    wait_cycles(600);
    drain(3000, "reset_ring");
    end_audit(0, 0, 0, 0);
  endtask

  // ====================================================================
  // Protocol cases from the message model
  // ====================================================================
  function automatic void core_store(int core, bit [45:0] line);
    line_copy_t copy = copy_of(core, line);
    if (copy.state != STATE_OWNED || copy.outstanding != 0) begin
      fail($sformatf("bench: core %0d cannot store to line %h", core, line));
      return;
    end
    latest_version[line] = latest_of(line) + 1;
    copy.version = latest_of(line);
    copy.dirty   = 1;
    set_copy(core, line, copy);
  endfunction

  task automatic wait_l3(int id, int limit, string what);
    longint start = cycle;
    while (next_request_id <= id || (request_busy && request_current.id == id))
      @(posedge clk);
    forever begin
      request_record record = find_request(id);
      if (record == null)
        return;
      if (record.l3_seen)
        return;
      if (cycle - start > limit) begin
        fail($sformatf("%s: L3 request of request %0d did not leave", what, id));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Fills every way of a set but the pointer's own with lines of core 3,
  // and puts line_a of core 0 at the pointer, so line_b evicts it.
  task automatic fill_set(int set, bit [45:0] line_a);
    int pointer = model.victim_pointer;
    for (int way = 0; way < model.ways; way++)
      if (way == pointer)
        push_directed(OP_READ_SHARED, 0, line_a);
      else
        push_directed(OP_READ_SHARED, 3, make_line(tag_of(set, 16 + way), set));
    drain(800, "full set");
  endtask

  task automatic protocol_case(string name);
    int        set = (name[0] == "R" ? 220 : 150) + 2 * name.substr(1, name.len() - 1).atoi();
    int        replays_before = replay_rises;
    bit [45:0] line_a;
    bit [45:0] line_b;
    bit [45:0] line_c;
    int        first;
    line_a = make_line(tag_of(set, 0), set);
    line_b = make_line(tag_of(set, 1), set);
    line_c = make_line(tag_of(set + 1, 0), set + 1);
    $display("INFO  protocol case %s on set %0d", name, set);
    case (name)
      "M1": begin
        push_directed(OP_READ_UNIQUE, 1, line_a);
        cmp_ready_percent = 0;
        wait_cycles(20);
        first = next_request_id;
        push_directed(OP_READ_SHARED, 0, line_a);
        wait_cycles(40);
        if (snoop_left(first))
          fail("M1: snoop to core 1 overtook its own completion");
        cmp_ready_percent = 100;
        drain(600, name);
      end
      "M2": begin
        push_directed(OP_READ_SHARED, 1, line_a);
        drain(400, name);
        core_store(1, line_a);
        push_directed(OP_READ_UNIQUE, 0, line_a);
        drain(400, name);
        push_directed(OP_WRITE_BACK, 0, line_a);
        push_directed(OP_READ_SHARED, 2, line_a);
        drain(400, name);
      end
      "M3": begin
        push_directed(OP_READ_UNIQUE, 1, line_a);
        drain(400, name);
        cores_holding = 8'h02;
        push_directed(OP_READ_SHARED, 0, line_a);
        first = next_request_id + 1;
        push_directed(OP_READ_SHARED, 2, line_c);
        wait_cycles(60);
        if (requests.exists(first))
          fail("M3: a request to another set waited for a held response");
        release_cores(8'h02);
        drain(400, name);
      end
      "M4": begin
        push_directed(OP_READ_SHARED, 0, line_a);
        push_directed(OP_READ_SHARED, 1, line_a);
        drain(400, name);
        push_directed(OP_CLEAN_UNIQUE, 0, line_a);
        push_directed(OP_CLEAN_UNIQUE, 1, line_a);
        drain(600, name);
      end
      "M5": begin
        push_directed(OP_READ_UNIQUE, 1, line_a);
        drain(400, name);
        core_store(1, line_a);
        push_directed(OP_READ_UNIQUE, 0, line_a);
        push_directed(OP_WRITE_BACK, 1, line_a);
        drain(600, name);
        push_directed(OP_READ_SHARED, 2, line_a);
        drain(400, name);
      end
      "M6": begin
        push_directed(OP_READ_UNIQUE, 1, line_a);
        drain(400, name);
        core_store(1, line_a);
        push_directed(OP_READ_SHARED, 0, line_a);
        push_directed(OP_WRITE_BACK, 1, line_a);
        drain(600, name);
        push_directed(OP_READ_UNIQUE, 2, line_a);
        drain(400, name);
      end
      "M7": begin
        push_directed(OP_READ_SHARED, 0, line_a);
        push_directed(OP_READ_SHARED, 1, line_a);
        drain(400, name);
        push_directed(OP_READ_UNIQUE, 2, line_a);
        push_directed(OP_EVICT, 0, line_a);
        drain(600, name);
      end
      "M8", "M9": begin
        fill_set(set, line_a);
        if (name == "M9")
          core_store(0, line_a);
        cores_holding = 8'h01;
        first = next_request_id;
        push_directed(OP_READ_SHARED, 0, line_b);
        if (name == "M9")
          push_directed(OP_WRITE_BACK, 0, line_a);
        wait_l3(first, 100, name);
        release_cores(8'h01);
        drain(600, name);
        push_directed(OP_READ_SHARED, 1, line_a);
        drain(400, name);
      end
      "M10": begin
        push_directed(OP_READ_SHARED, 0, line_a);
        drain(400, name);
        push_directed(OP_READ_SHARED, 0, line_a);
        push_directed(OP_CLEAN_UNIQUE, 0, line_a);
        push_directed(OP_READ_SHARED, 1, line_a);
        drain(600, name);
      end
      "R1": begin
        cmp_ready_percent = 0;
        first = next_request_id;
        push_directed(OP_READ_UNIQUE, 1, line_a);
        wait_l3(first, 100, name);
        wait_cycles(20);
        replay_allowed = 1;
        reg_write(REG_INJECT, 32'h01);
        push_directed(OP_READ_SHARED, 0, line_c);
        wait_replays(replays_before + 1, 600, name);
        push_directed(OP_READ_SHARED, 2, line_a);
        wait_cycles(20);
        cmp_ready_percent = 100;
        drain(600, name);
      end
      "R2": begin
        push_directed(OP_READ_SHARED, 0, line_a);
        push_directed(OP_READ_SHARED, 2, line_a);
        drain(400, name);
        replay_allowed = 1;
        reg_write(REG_INJECT, 32'h01);
        push_directed(OP_READ_UNIQUE, 1, line_a);
        push_directed(OP_CLEAN_UNIQUE, 0, line_a);
        wait_replays(replays_before + 1, 600, name);
        drain(600, name);
      end
      "R3": begin
        replay_allowed = 1;
        reg_write(REG_INJECT, 32'h01);
        push_directed(OP_READ_SHARED, 1, line_a);
        push_directed(OP_READ_UNIQUE, 2, line_a);
        wait_replays(replays_before + 1, 600, name);
        drain(600, name);
      end
      "R4": begin
        int second;
        push_directed(OP_READ_SHARED, 0, line_a);
        push_directed(OP_READ_SHARED, 1, line_a);
        drain(400, name);
        cores_holding = 8'h03;
        first = next_request_id;
        push_directed(OP_READ_UNIQUE, 2, line_a);
        wait_snoops(first, 1, 200, name);
        replay_allowed = 1;
        reg_write(REG_INJECT, 32'h01);
        second = next_request_id;
        push_directed(OP_READ_SHARED, 3, line_c);
        while (find_request(second) == null)
          @(posedge clk);
        delay_min = 0;
        delay_max = 0;
        release_cores(8'h01);
        wait_replays(replays_before + 1, 600, name);
        delay_min = 1;
        delay_max = 3;
        release_cores(8'h02);
        drain(600, name);
      end
      "R5": begin
        fatal_expected = 1;
        replay_allowed = 1;
        reg_write(REG_INJECT, 32'h02);
        push_directed(OP_READ_SHARED, 0, line_a);
        wait_fatal(600, name);
        if (replay_rises != replays_before + 1)
          fail($sformatf("R5: %0d replays before the fatal fault, expected one",
                         replay_rises - replays_before));
        reg_expect(REG_FATAL_CAUSE, 32'h01, '1, "R5: cause of a second mismatch");
        restart(name);
      end
      default:
        fail($sformatf("protocol case %s has no sequence in the bench", name));
    endcase

    // Each replay case runs exactly one replay
    if (name[0] == "R" && name != "R5") begin
      if (replay_rises != replays_before + 1)
        fail($sformatf("%s: %0d replays, expected one", name, replay_rises - replays_before));
      reg_expect(REG_MISMATCHES, 1, '1, {name, ": MISMATCHES"});
      reg_expect(REG_REPLAYS, 1, '1, {name, ": REPLAYS"});
      reg_expect(REG_DROPPED, expected_dropped, '1, {name, ": DROPPED"});
      clear_counters();
      replay_allowed = 0;
    end
  endtask

  // The case list selects the sequences; without it every one runs.
  task automatic protocol_cases();
    string names[$];
    string known[$] = '{"M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "M10",
                        "R1", "R2", "R3", "R4", "R5"};
    int    file = $fopen("tests/cases/protocol_cases.txt", "r");
    if (file == 0) begin
      note("tests/cases/protocol_cases.txt not found, running every protocol case");
      names = known;
    end else begin
      string text;
      while ($fgets(text, file) != 0) begin
        string word;
        string name;
        if ($sscanf(text, "%s %s", word, name) == 2 && word == "case")
          names.push_back(name);
      end
      $fclose(file);
      if (names.size() == 0)
        fail("tests/cases/protocol_cases.txt lists no case");
    end
    foreach (names[index])
      protocol_case(names[index]);
  endtask

  // ====================================================================
  // Run: cases
  // ====================================================================
  task automatic test_cases();
    bit [45:0] line_f  = make_line(tag_of(180, 0), 180);
    bit [45:0] line_d  = make_line(tag_of(181, 0), 181);
    bit [45:0] line_f2 = make_line(tag_of(182, 0), 182);
    bit [45:0] line_g  = make_line(tag_of(183, 0), 183);
    int        first;
    int        second;
    int        slot;

    write_percent = 0;
    protocol_cases();

    // Reserved opcodes
    for (int op = 5; op <= 7; op++)
      push_directed(op, op - 3, make_line(tag_of(184, op), 184));
    drain(400, "reserved opcodes");

    // Responses that the slice must drop: free slot, not a target, twice
    for (int index = 0; index < 4; index++)
      schedule_response(6, index * 9, 1, 0, 1);
    wait_cycles(40);
    push_directed(OP_READ_SHARED, 5, line_f);
    push_directed(OP_READ_SHARED, 6, line_f);
    drain(400, "drop setup");
    cores_holding = 8'h60;
    first = next_request_id;
    push_directed(OP_READ_UNIQUE, 2, line_f);
    wait_snoops(first, 1, 200, "drop setup");
    if (find_request(first) == null) begin
      fail("drop setup: the request with the held snoop is gone");
      return;
    end
    slot = find_request(first).slot;
    release_cores(8'h20);
    forever begin
      request_record record = find_request(first);
      if (record == null)
        break;
      if (record.responded[5])
        break;
      @(posedge clk);
    end
    schedule_response(5, slot, 0, 0, 1);
    schedule_response(4, slot, 0, 0, 1);
    wait_cycles(40);
    if (request_done(first))
      fail("a dropped response completed a request");
    release_cores(8'h40);
    drain(400, "dropped responses");
    reg_expect(REG_DROPPED, 6, '1, "DROPPED after six stray responses");
    end_audit(0, 0, 0, 0);

    // Mismatch at lookup, then again in the replay of its slot: the mark
    // must follow the request from the ingress into the slot status.
    push_directed(OP_READ_SHARED, 0, line_d);
    push_directed(OP_READ_SHARED, 5, line_f2);
    push_directed(OP_READ_SHARED, 6, line_f2);
    drain(400, "mark setup");
    cores_holding  = 8'h61;
    replay_allowed = 1;
    reg_write(REG_INJECT, 32'h01);
    first = next_request_id;
    push_directed(OP_READ_SHARED, 1, line_d);
    wait_replays(1, 600, "lookup mismatch");
    wait_snoops(first, 1, 300, "lookup mismatch");
    second = next_request_id;
    push_directed(OP_READ_UNIQUE, 2, line_f2);
    wait_snoops(second, 1, 300, "mark setup");
    fatal_expected = 1;
    reg_write(REG_INJECT, 32'h81);
    release_cores(8'h20);
    wait_fatal(600, "mismatch in the replay of a marked slot");
    reg_expect(REG_FATAL_CAUSE, 32'h01, '1, "cause of a mismatch on a marked slot");
    restart("marked slot");

    // One copy of the snoop port register flipped
    push_directed(OP_READ_SHARED, 0, line_g);
    drain(400, "port register setup");
    fatal_expected = 1;
    snoop_tolerant = 1;
    reg_write(REG_INJECT, 32'h40);
    push_directed(OP_READ_SHARED, 1, line_g);
    wait_fatal(300, "snoop port register copy");
    reg_expect(REG_FATAL_CAUSE, 32'h20, '1, "cause of a port register difference");
    restart("port register");

    // Clean restart
    write_percent = 30;
    pool_clear();
    pool_add(190, 8, 2);
    traffic_random(200, 60, 80, 1, 10);
    run_until_sent(2000);
    drain(2000, "restart after cases");
    end_audit(0, 0, 0, 0);
  endtask

  // ====================================================================
  // Main sequence and watchdog
  // ====================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int warm = 0; warm < 8; warm++)
      void'(random_word());
    slice_bits = 3'(random_word());
    ring_node_id = 5'(random_word());
    model = new(WAYS);
    case (test_name)
      "workload": watchdog_limit = 47000;
      "random":   watchdog_limit = 24000;
      default:    watchdog_limit = 20000;
    endcase

    // Power-on reset of both domains, with the clocks running, since
    // every flop but the reset synchronizers resets synchronously
    engine_started = 1;
    repeat (6) @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1;
    @(negedge clk);
    #(clk_period * 0.05);
    rst_n = 1;
    power_on = 0;
    reset_release_cycle = cycle + 1;
    wait_init();
    wait_registers("power-on");
    reg_read(REG_ID, id_register);
    if (id_register[19:16] >= 6 && id_register[19:16] <= 10 && id_register[19:16] != WAYS)
      model = new(int'(id_register[19:16]));

    case (test_name)
      "workload":       test_workload();
      "random":         test_random();
      "conflict":       test_conflict();
      "replay":         test_replay();
      "replay_blocked": test_replay_blocked();
      "fatal":          test_fatal();
      "ecc":            test_ecc();
      "ring":           test_ring();
      "reset_clk":      test_reset_clk();
      "reset_ring":     test_reset_ring();
      "cases":          test_cases();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    wait (engine_started);
    wait (cycle >= watchdog_limit);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_limit));
    report_open();
    finish_run();
  end

endmodule
