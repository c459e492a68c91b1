`timescale 1ns/1ps
// Top-level testbench of the DRQ slice
module drq_tb;
  import drq_model::*;

  localparam int SCAN_CHAINS = 9;
  localparam real APB_PERIOD = 10.0;
  localparam int RESET_EFFECT_EDGES = 3;
  localparam int APB_RESET_EFFECT_EDGES = 2;
  localparam int RESET_FORGET_CYCLES = 8;
  localparam int PORT_TO_PORT = 14;
  localparam int OUTPUT_STAGES = 4;
  localparam int CORE_WAIT_MAX = 16;
  localparam logic [31:0] ID_VALUE = 32'h4452_5101;
  localparam logic [31:0] STATUS_QUIET = 32'h0000_2003;
  localparam int STREAM_DEPTH = 48;
  localparam int MAX_STRETCHES = 64;

  // Ports
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [32*LANES-1:0] drain_data = '0;
  logic [7:0] drain_row = 8'h00;
  logic [4:0] drain_group = 5'h00;
  logic drain_first = 1'b0;
  logic drain_last = 1'b0;
  logic drain_valid = 1'b0;
  logic drain_ready;
  logic [63:0] wb_data;
  logic wb_valid;
  logic wb_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h000;
  logic [31:0] apb_pwdata = 32'h0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  drq dut (
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .drain_data(drain_data),
    .drain_row(drain_row),
    .drain_group(drain_group),
    .drain_first(drain_first),
    .drain_last(drain_last),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .wb_data(wb_data),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 0.9375;
  real apb_phase = 3.1;

  // Pseudo-random numbers, one stream for the runs, one for row data and one for idle lanes and wb_ready
  bit [63:0] rng = 64'h9E37_79B9_7F4A_7C15;
  bit [63:0] rng_data = 64'h2545_F491_4F6C_DD1D;
  bit [63:0] rng_drive = 64'hC2B2_AE3D_27D4_EB4F;

  function automatic int unsigned step(inout bit [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  function automatic int unsigned random32();
    return step(rng);
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic logic [32*LANES-1:0] random_lanes();
    logic [32*LANES-1:0] value;
    for (int l = 0; l < LANES; l++)
      value[32 * l +: 32] = step(rng_drive);
    return value;
  endfunction

  // Error reporting
  int errors = 0;
  int max_errors = 10;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= max_errors)
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors in test=%s, run stopped", errors, test_name);
      $finish;
    end
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(apb_phase);
    forever begin
      #(APB_PERIOD / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // Drain source: the array as a shift register stopped by drain_ready

  typedef struct {
    bit valid;
    bit last;
    bit first;
    logic [7:0] row;
    logic [4:0] group;
    logic [32*LANES-1:0] data;
    int stretch;
    longint serial;
    longint lane0_cycle;
  } beat_t;

  drq_reference model = new();
  beat_t stream [$];
  beat_t history [16];
  longint presented = 16;
  longint live_from = 16;
  longint pushed_serial = 0;
  longint taken_serial = 0;
  bit drain_moved = 1'b0;
  int wb_high_percent = 100;
  int current_stretch = 0;
  bit allow_unknown = 1'b0;

  function automatic beat_t bubble_beat();
    beat_t beat;
    beat.valid = 1'b0;
    beat.last = 1'b0;
    beat.first = step(rng_drive) % 2;
    beat.row = step(rng_drive);
    beat.group = step(rng_drive);
    beat.data = random_lanes();
    beat.stretch = 0;
    beat.serial = 0;
    beat.lane0_cycle = -1;
    return beat;
  endfunction

  function automatic void present();
    beat_t head;
    head = history[presented % 16];
    drain_valid = head.valid;
    drain_last = head.last;
    drain_first = head.first;
    drain_row = head.row;
    drain_group = head.group;
    for (int l = 0; l < LANES; l++)
      drain_data[32 * l +: 32] = history[(presented - l) % 16].data[32 * l +: 32];
  endfunction

  function automatic void core_drive();
    if (drain_moved) begin
      presented++;
      history[presented % 16] = (stream.size() != 0) ? stream.pop_front() : bubble_beat();
      history[presented % 16].lane0_cycle = -1;
      present();
    end
    if (wb_high_percent >= 100)
      wb_ready = 1'b1;
    else if (wb_high_percent <= 0)
      wb_ready = 1'b0;
    else
      wb_ready = (step(rng_drive) % 100) < wb_high_percent;
    scan_in = step(rng_drive);
  endfunction

  // Core-side bookkeeping and checks, one sample a cycle

  // Reset state
  bit core_pin_low = 1'b1;
  longint fall_cycle = 0;
  longint rise_cycle = -100;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = -1000.0;
  int core_pin_changes = 0;

  // Credits and blocks as the consumer sees them
  int blocks_closed = 0;
  int blocks_done = 0;
  int done_prev1 = 0;
  int done_prev2 = 0;
  int blocks_counter = 0;

  // Group held by the parameter fetch: 0 none, 1 known, 2 unknown
  int held_state = 0;
  logic [4:0] held_group = 5'h00;
  longint last_entry_cycle = -10;
  int last_entry_need = 0;
  logic [4:0] last_entry_group = 5'h00;
  bit param_port_busy = 1'b0;
  bit param_write_busy = 1'b0;
  int param_stalls = 0;

  // A parameter access cut off by an APB reset may still reach the memory until shortly after the reset
  bit param_access_cut = 1'b0;
  realtime param_cut_until = 0.0;

  function automatic bit param_access_late();
    return param_access_cut || $realtime < param_cut_until;
  endfunction

  // Writeback state
  bit wb_hold = 1'b0;
  logic [63:0] wb_hold_data = 64'h0;
  int wb_ready_run = 0;
  int last_beat_sent = -1;
  int latency_measured = -1;

  // Statistics
  longint rows_taken = 0;
  longint last_rows_taken = 0;
  longint beats_received = 0;
  longint stretch_rows [MAX_STRETCHES];
  longint stretch_first [MAX_STRETCHES];
  longint stretch_last [MAX_STRETCHES];
  bit stretch_broken [MAX_STRETCHES];
  int block_rows [$];

  initial begin
    for (int i = 0; i < 16; i++)
      history[i] = bubble_beat();
    for (int s = 0; s < MAX_STRETCHES; s++) begin
      stretch_rows[s] = 0;
      stretch_first[s] = -1;
      stretch_last[s] = -1;
      stretch_broken[s] = 1'b0;
    end
    present();
  end

  function automatic void take_in(longint index);
    beat_t item;
    bit closes;
    int need;
    int used;
    string text;
    expected_block block;
    item = history[index % 16];
    closes = 1'b0;
    last_entry_cycle = cycle;
    last_entry_need = 0;
    if (item.valid) begin
      closes = model.take_row(cycle, item.row, item.group, item.first, item.last, item.data, allow_unknown, text);
      if (text != "")
        fail(text);
      rows_taken++;
      if (item.last) begin
        last_rows_taken++;
        if (param_write_busy || held_state == 2 || param_access_late())
          need = 2;
        else if (held_state == 0)
          need = 1;
        else
          need = (item.group != held_group);
        last_entry_need = need;
        last_entry_group = item.group;
        held_group = item.group;
        held_state = (param_write_busy || param_access_late()) ? 2 : 1;
      end
      if (item.stretch > 0) begin
        if (stretch_first[item.stretch] < 0)
          stretch_first[item.stretch] = cycle;
        stretch_last[item.stretch] = cycle;
        stretch_rows[item.stretch]++;
      end
    end else if (item.last) begin
      closes = model.take_marker(cycle);
    end
    if (closes) begin
      blocks_closed++;
      block = model.newest();
      block_rows.push_back(block.rows);
      block.timed = (model.waiting_blocks() == 1) && (item.lane0_cycle == cycle - (LANES - 1));
    end

    // Output storage never holds more than the pool
    used = 8 * (blocks_closed - blocks_done) + model.open_rows();
    if (used > POOL && (model.waiting_blocks() == 0 || model.head().sent == 0))
      fail($sformatf("%0d row slots taken with no block transferred, more than the pool of %0d", used, POOL));
    if (used > POOL + 8)
      fail($sformatf("%0d row slots taken, more than the pool of %0d and one block leaving", used, POOL));
  endfunction

  function automatic void check_ready(bit ready);
    beat_t next_row;
    longint next_index;
    bit fetch_pair;
    bit certain;
    int used;
    next_index = presented - (LANES - 1);
    next_row = history[next_index % 16];
    fetch_pair = (last_entry_cycle == cycle - 1) && last_entry_need != 0 && next_index >= live_from
                 && next_row.valid && next_row.last && next_row.group != last_entry_group;
    certain = fetch_pair && last_entry_need == 1 && !param_port_busy && !param_access_late();
    used = 8 * (blocks_closed - done_prev2) + model.open_rows();
    if (ready) begin
      if (certain)
        fail($sformatf("drain_ready high although rows of groups %0d and %0d both need a fetch on consecutive beats",
                       last_entry_group, next_row.group));
    end else if (!fetch_pair && used < POOL && cycle > rise_cycle + 3) begin
      if (param_port_busy || param_access_late())
        param_stalls++;
      else
        fail($sformatf("drain_ready low with no stated cause (%0d row slots in use)", used));
    end
  endfunction

  function automatic void check_writeback();
    bit valid;
    bit ready;
    bit last;
    longint gap;
    string text;
    expected_block block;
    if ($isunknown(wb_valid))
      fail("wb_valid is unknown");
    valid = wb_valid === 1'b1;
    ready = wb_ready === 1'b1;
    if (wb_hold && !valid)
      fail("wb_valid fell before its beat was transferred");
    if (wb_hold && valid && wb_data !== wb_hold_data)
      fail($sformatf("wb_data changed from %h to %h while waiting for wb_ready", wb_hold_data, wb_data));
    if (!valid && last_beat_sent >= 0 && last_beat_sent < LANES - 1 && wb_ready_run >= 8)
      fail($sformatf("idle cycle after beat %0d of a block with wb_ready high", last_beat_sent));
    if (!valid && last_beat_sent == LANES - 1 && wb_ready_run >= 8 && model.waiting_blocks() != 0
        && model.head().close_cycle + PORT_TO_PORT < cycle)
      fail($sformatf("idle cycle between two blocks with wb_ready high, the second closed in cycle %0d",
                     model.head().close_cycle));
    last_beat_sent = -1;
    if (valid) begin
      if (model.waiting_blocks() == 0) begin
        fail($sformatf("wb_valid high with data %h and no block waiting", wb_data));
      end else begin
        block = model.head();
        if (block.sent == 0 && block.first_valid_cycle < 0) begin
          block.first_valid_cycle = cycle;
          gap = cycle - block.close_cycle;
          if (gap < PORT_TO_PORT)
            fail($sformatf("block on wb_data %0d cycles after it closed, earlier than %0d", gap, PORT_TO_PORT));
          if (block.timed && gap != PORT_TO_PORT)
            fail($sformatf("block on wb_data %0d cycles after its closing row, expected %0d", gap, PORT_TO_PORT));
          if (block.timed && latency_measured < 0)
            latency_measured = int'(gap);
        end
        if (ready) begin
          last_beat_sent = block.sent;
          last = model.take_beat(wb_data, text);
          if (text != "")
            fail(text);
          beats_received++;
          if (last) begin
            blocks_done++;
            blocks_counter++;
          end
        end
      end
    end
    if (!ready)
      for (int i = 0; i < model.waiting_blocks(); i++)
        if (model.closed[i].first_valid_cycle < 0)
          model.closed[i].timed = 1'b0;
    wb_hold = valid && !ready;
    wb_hold_data = wb_data;
    wb_ready_run = ready ? wb_ready_run + 1 : 0;
  endfunction

  function automatic void core_sample();
    bit ready;
    longint index;
    if (core_pin_low || cycle <= rise_cycle + 2) begin
      if (cycle >= fall_cycle + RESET_EFFECT_EDGES) begin
        if (drain_ready !== 1'b0)
          fail("drain_ready is not low while the core is in reset");
        if (wb_valid !== 1'b0)
          fail("wb_valid is not low while the core is in reset");
      end

      // Beats that move before the reset takes effect are lost with it
      drain_moved = drain_ready === 1'b1;
      live_from = drain_moved ? presented + 1 : presented;
      if (drain_moved)
        history[presented % 16].lane0_cycle = cycle;
      wb_hold = 1'b0;
      wb_ready_run = 0;
      last_beat_sent = -1;
      cycle++;
      return;
    end

    if ($isunknown(drain_ready))
      fail("drain_ready is unknown");
    ready = drain_ready === 1'b1;
    check_ready(ready);
    check_writeback();
    if (ready) begin
      history[presented % 16].lane0_cycle = cycle;
      index = presented - (LANES - 1);
      if (history[index % 16].serial > taken_serial)
        taken_serial = history[index % 16].serial;
      if (index >= live_from)
        take_in(index);
    end
    drain_moved = ready;
    done_prev2 = done_prev1;
    done_prev1 = blocks_done;
    cycle++;
  endfunction

  initial begin
    forever begin
      @(negedge core_clk);
      core_drive();
      #(core_period / 4.0);
      core_sample();
    end
  end

  // Drain stimulus

  int unsigned magnitude [32][LANES];

  initial begin
    for (int g = 0; g < 32; g++) begin
      for (int l = 0; l < LANES; l++)
        magnitude[g][l] = 1000;
    end
  end

  // Jobs of the drain source, expanded into beats by one producer
  typedef enum int {JOB_TILE, JOB_ROWS, JOB_ROW, JOB_BUBBLES, JOB_MARKER} job_kind_t;

  typedef struct {
    job_kind_t kind;
    logic [7:0] row_a;
    logic [7:0] row_b;
    logic [7:0] row_c;
    int count;
    int splits;
    int group;
    int gap;
    bit wild;
    bit first;
    bit last;
    int stretch;
  } job_t;

  job_t jobs [$];
  bit producer_busy = 1'b0;

  function automatic job_t new_job(job_kind_t kind, int count, int splits, int group);
    job_t job;
    job.kind = kind;
    job.row_a = 8'h00;
    job.row_b = 8'h00;
    job.row_c = 8'h00;
    job.count = count;
    job.splits = splits;
    job.group = group;
    job.gap = 0;
    job.wild = 1'b0;
    job.first = 1'b0;
    job.last = 1'b0;
    job.stretch = current_stretch;
    return job;
  endfunction

  // A tile of consecutive rows, its splits sent round after round
  function automatic void push_tile(int bank, int base, int count, int splits, int group, int gap = 0, bit wild = 1'b0);
    job_t job;
    job = new_job(JOB_TILE, count, splits, group);
    job.row_a = {bank[0], 7'(base)};
    job.gap = gap;
    job.wild = wild;
    jobs.push_back(job);
  endfunction

  // A tile of two or three rows at any addresses
  function automatic void push_rows(logic [7:0] row_a, logic [7:0] row_b, logic [7:0] row_c, int count, int splits, int group);
    job_t job;
    job = new_job(JOB_ROWS, count, splits, group);
    job.row_a = row_a;
    job.row_b = row_b;
    job.row_c = row_c;
    jobs.push_back(job);
  endfunction

  function automatic void push_row(logic [7:0] row, int group, bit first, bit last, int splits);
    job_t job;
    job = new_job(JOB_ROW, 1, splits, group);
    job.row_a = row;
    job.first = first;
    job.last = last;
    jobs.push_back(job);
  endfunction

  function automatic void push_bubbles(int count);
    jobs.push_back(new_job(JOB_BUBBLES, count, 1, 0));
  endfunction

  function automatic void push_marker();
    jobs.push_back(new_job(JOB_MARKER, 1, 1, 0));
  endfunction

  function automatic logic [32*LANES-1:0] partials(int group, int splits, bit wild);
    logic [32*LANES-1:0] value;
    longint span;
    for (int l = 0; l < LANES; l++) begin
      span = longint'(magnitude[group][l]) / splits + 1;
      if (wild)
        value[32 * l +: 32] = step(rng_data);
      else
        value[32 * l +: 32] = 32'(longint'(step(rng_data) % (2 * span + 1)) - span);
    end
    return value;
  endfunction

  function automatic beat_t row_beat(logic [7:0] row, int group, bit first, bit last, int splits, bit wild);
    beat_t beat;
    beat = bubble_beat();
    beat.valid = 1'b1;
    beat.row = row;
    beat.group = last ? group : step(rng_data);
    beat.first = first;
    beat.last = last;
    beat.data = partials(group, splits, wild);
    return beat;
  endfunction

  task automatic put(beat_t beat, int stretch);
    while (stream.size() >= STREAM_DEPTH)
      @(negedge core_clk);
    pushed_serial++;
    beat.serial = pushed_serial;
    beat.stretch = stretch;
    beat.lane0_cycle = -1;
    stream.push_back(beat);
  endtask

  initial begin
    job_t job;
    beat_t beat;
    logic [7:0] row;
    forever begin
      wait (jobs.size() != 0);
      producer_busy = 1'b1;
      job = jobs.pop_front();
      for (int s = 0; s < job.splits; s++) begin
        for (int r = 0; r < job.count; r++) begin
          case (job.kind)
            JOB_TILE: row = {job.row_a[7], 7'(job.row_a[6:0] + r)};
            JOB_ROWS: row = (r == 0) ? job.row_a : (r == 1) ? job.row_b : job.row_c;
            default: row = job.row_a;
          endcase
          case (job.kind)
            JOB_ROW: beat = row_beat(row, job.group, job.first, job.last, job.splits, 1'b0);
            JOB_BUBBLES: beat = bubble_beat();
            JOB_MARKER: begin
              beat = bubble_beat();
              beat.last = 1'b1;
            end
            default: beat = row_beat(row, job.group, s == 0, s == job.splits - 1, job.splits, job.wild);
          endcase
          put(beat, job.stretch);
        end
        if (job.kind == JOB_ROW)
          break;
        if (s < job.splits - 1)
          for (int g = 0; g < job.gap; g++)
            put(bubble_beat(), job.stretch);
      end
      producer_busy = 1'b0;
    end
  end

  // Keeps the jobs close to the beats that are sent, so that timed events interleave with them
  task automatic throttle();
    while (jobs.size() > 1 || stream.size() > 16)
      @(negedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_taken_in(int limit = 20000);
    int waited;
    waited = 0;
    while ((jobs.size() != 0 || producer_busy || taken_serial < pushed_serial) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (jobs.size() != 0 || producer_busy || taken_serial < pushed_serial)
      fail($sformatf("drain stalled: row %0d of %0d not taken in after %0d cycles", taken_serial, pushed_serial, limit));
  endtask

  task automatic wait_output_empty(int limit = 20000);
    int waited;
    waited = 0;
    while (model.waiting_blocks() != 0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (model.waiting_blocks() != 0)
      fail($sformatf("%0d blocks still waiting after %0d cycles", model.waiting_blocks(), limit));
  endtask

  task automatic drain_all();
    wait_taken_in();
    wait_output_empty();
  endtask

  // APB master

  typedef struct {
    logic [31:0] rdata;
    logic error;
    int waits;
    bit aborted;
  } apb_result_t;

  bit apb_busy = 1'b0;
  bit apb_pin_low = 1'b1;
  realtime apb_rise_time = 0.0;
  int apb_edges_since_change = 0;
  logic [31:0] staging [7];
  event param_write_started;

  initial
    for (int j = 0; j < 7; j++)
      staging[j] = 32'h0;

  always @(posedge apb_clk)
    apb_edges_since_change++;

  initial begin
    forever begin
      @(negedge apb_clk);
      if (!apb_busy) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      #(APB_PERIOD / 4.0);
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready !== 1'b0) begin
        if (apb_pin_low && apb_edges_since_change >= APB_RESET_EFFECT_EDGES)
          fail($sformatf("apb_pready is not low in an access phase %0d apb_clk edges after apb_rst_n fell",
                         apb_edges_since_change));
        if (!apb_pin_low && apb_edges_since_change < APB_RESET_EFFECT_EDGES)
          fail($sformatf("apb_pready is not low in an access phase %0d apb_clk edges after apb_rst_n rose",
                         apb_edges_since_change));
      end
    end
  end

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output apb_result_t result);
    result.rdata = 32'h0;
    result.error = 1'b0;
    result.waits = 0;
    result.aborted = 1'b0;
    apb_busy = 1'b1;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random32();
    @(negedge apb_clk);
    apb_penable = 1'b1;
    forever begin
      #(APB_PERIOD / 4.0);
      if (apb_pin_low) begin
        result.aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is unknown in an access to %h", address));
      result.waits++;
      if (result.waits > 64) begin
        fail($sformatf("APB access to %h not completed after %0d wait states", address, result.waits));
        result.aborted = 1'b1;
        break;
      end
      @(negedge apb_clk);
    end
    if (result.aborted) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_busy = 1'b0;
      return;
    end
    result.rdata = apb_prdata;
    result.error = apb_pslverr;
    if ($isunknown(apb_pslverr))
      fail($sformatf("apb_pslverr is unknown in an access to %h", address));
    if (!write && !apb_pslverr && $isunknown(apb_prdata))
      fail($sformatf("apb_prdata is unknown in a read of %h", address));
    @(posedge apb_clk);
    apb_busy = 1'b0;
  endtask

  // What the core reset allows for an access that ran from start to now: 0 performed, 1 error, 2 either
  function automatic int core_outcome(realtime start, int changes_at_start);
    if (changes_at_start != core_pin_changes)
      return 2;
    if (core_pin_low)
      return (start - core_fall_time >= 2 * APB_PERIOD) ? 1 : 2;
    return (start - core_rise_time >= APB_PERIOD) ? 0 : 2;
  endfunction

  function automatic bit core_register(logic [11:0] address, bit write);
    if (address[1:0] != 2'b00)
      return 1'b0;
    if (address[11])
      return !write || address[4:2] == 3'd7;
    return !write && (address[10:2] == 9'd1 || address[10:2] == 9'd2);
  endfunction

  function automatic string access_text(bit write, logic [11:0] address);
    return $sformatf("%s of %h", write ? "write" : "read", address);
  endfunction

  // One access with its response checked against the register map
  task automatic apb_checked(bit write, logic [11:0] address, logic [31:0] wdata, output apb_result_t result);
    realtime start;
    int changes;
    int outcome;
    bit core;
    bit mapped;
    bit leaving;
    start = $realtime;
    changes = core_pin_changes;
    core = core_register(address, write);
    mapped = address[1:0] == 2'b00 && (address[11] || (!write && address[10:2] <= 9'd2));
    leaving = start - apb_rise_time < 2 * APB_PERIOD;
    apb_access(write, address, wdata, result);
    if (result.aborted)
      return;
    if (core) begin
      outcome = core_outcome(start, changes);
      if (result.waits < 1 || result.waits > CORE_WAIT_MAX + (leaving ? 2 : 0))
        fail($sformatf("%s took %0d wait states, expected 1 to %0d", access_text(write, address), result.waits, CORE_WAIT_MAX));
      if (outcome == 0 && result.error)
        fail($sformatf("%s ended with apb_pslverr with the core out of reset", access_text(write, address)));
      if (outcome == 1 && !result.error)
        fail($sformatf("%s ended without apb_pslverr while the core was in reset", access_text(write, address)));
    end else begin
      if (result.waits != 0 && !(leaving && result.waits <= 2))
        fail($sformatf("%s took %0d wait states, expected none", access_text(write, address), result.waits));
      if (result.error != !mapped)
        fail($sformatf("%s gave apb_pslverr %0d, expected %0d", access_text(write, address), result.error, !mapped));
    end
    if (!write && result.error && result.rdata !== 32'h0)
      fail($sformatf("%s with an error returned %h, expected 0", access_text(write, address), result.rdata));
  endtask

  // Register operations run one at a time in a single process, which the runs call through thin wrappers
  typedef enum int {OP_ACCESS, OP_EXPECT, OP_BLOCKS, OP_STATUS, OP_STAGE, OP_COMMIT, OP_WRITE_WORD, OP_CHECK_WORD,
                    OP_READ_SUB, OP_CONFIGURE} op_t;

  bit op_request = 1'b0;
  op_t op_kind = OP_ACCESS;
  int op_first = 0;
  int op_second = 0;
  logic [255:0] op_value = 256'h0;
  apb_result_t op_result;
  logic [31:0] op_status = 32'h0;
  bit op_ok = 1'b0;

  task automatic serve_read(logic [11:0] address, output apb_result_t result);
    apb_checked(1'b0, address, 32'h0, result);
  endtask

  task automatic serve_param_read(int word, int sub, output apb_result_t result);
    param_stalls = 0;
    param_port_busy = 1'b1;
    apb_checked(1'b0, 12'h800 + 12'(32 * word + 4 * sub), 32'h0, result);
    param_port_busy = 1'b0;
    if (result.aborted)
      param_access_cut = 1'b1;
    if (param_stalls > 1)
      fail($sformatf("read of parameter word %0d stopped the drain for %0d cycles, expected at most one", word, param_stalls));
  endtask

  task automatic serve_stage(int sub, logic [31:0] value, int word);
    apb_result_t result;
    if (word < 0)
      word = pick(0, 63);
    apb_checked(1'b1, 12'h800 + 12'(32 * word + 4 * sub), value, result);
    if (!result.aborted && !result.error)
      staging[sub] = value;
  endtask

  // Sub-word 7 writes the staged word. A write whose outcome the resets leave open stays open in the model.
  task automatic serve_commit(int word, logic [31:0] top, output apb_result_t result);
    realtime start;
    int changes;
    int outcome;
    logic [255:0] value;
    for (int j = 0; j < 7; j++)
      value[32 * j +: 32] = staging[j];
    value[255:224] = top;
    start = $realtime;
    changes = core_pin_changes;
    model.write_begin(word, value);
    param_stalls = 0;
    param_port_busy = 1'b1;
    param_write_busy = 1'b1;
    -> param_write_started;
    apb_checked(1'b1, 12'h800 + 12'(32 * word + 28), top, result);
    param_port_busy = 1'b0;
    param_write_busy = 1'b0;
    held_state = 2;
    if (param_stalls > 1)
      fail($sformatf("write of parameter word %0d stopped the drain for %0d cycles, expected at most one", word, param_stalls));
    if (result.aborted) begin
      param_access_cut = 1'b1;
      return;
    end
    outcome = core_outcome(start, changes);
    if (!result.error)
      model.write_commit();
    else if (outcome == 1)
      model.write_drop();
  endtask

  task automatic serve_write_word(int word, logic [255:0] value, bit all);
    apb_result_t result;
    for (int j = 0; j < 7; j++)
      if (all || staging[j] !== value[32 * j +: 32])
        serve_stage(j, value[32 * j +: 32], word);
    serve_commit(word, value[255:224], result);
  endtask

  task automatic serve_check_word(int word);
    apb_result_t result;
    logic [255:0] value;
    bit ok;
    string text;
    ok = 1'b1;
    for (int j = 0; j < 8; j++) begin
      serve_param_read(word, j, result);
      value[32 * j +: 32] = result.rdata;
      ok = ok && !result.aborted && !result.error;
    end
    if (!ok) begin
      fail($sformatf("read-back of parameter word %0d did not complete", word));
      return;
    end
    text = model.write_settle(word, value);
    if (text != "")
      fail(text);
  endtask

  task automatic serve_read_sub(int word, int sub);
    apb_result_t result;
    logic [255:0] value;
    serve_param_read(word, sub, result);
    value = model.word_value(word);
    if (!result.aborted && !result.error && model.word_defined[word] && result.rdata !== value[32 * sub +: 32])
      fail($sformatf("parameter word %0d sub-word %0d reads %h, expected %h", word, sub, result.rdata, value[32 * sub +: 32]));
  endtask

  // Random requantizer settings of a column group, with partial sums sized so that most results land in range
  task automatic serve_configure(int group, int style);
    logic [255:0] bias_word;
    logic [255:0] field_word;
    int scale;
    int shift;
    longint span;
    for (int l = 0; l < LANES; l++) begin
      case ((style == 0) ? pick(1, 3) : style)
        1: begin
          scale = pick(1, 3);
          shift = pick(0, 4);
        end
        2: begin
          scale = pick(1, 65535);
          shift = pick(8, 31);
        end
        default: begin
          case (random32() % 8)
            0: scale = 65535;
            1: scale = 0;
            default: scale = pick(0, 65535);
          endcase
          shift = pick(0, 31);
        end
      endcase
      field_word[32 * l +: 32] = pack_field(scale, shift, pick(-128, 127), random32());
      span = (longint'(180) << shift) / ((scale == 0) ? 1 : scale) + 1;
      if (span > 64'h3FFF_FFFF)
        span = 64'h3FFF_FFFF;
      magnitude[group][l] = int'(span);
      bias_word[32 * l +: 32] = (random32() % 8 == 0) ? random32() : 32'(longint'(random32() % (2 * span + 1)) - span);
    end
    serve_write_word(2 * group, bias_word, 1'b1);
    serve_write_word(2 * group + 1, field_word, 1'b0);
  endtask

  initial begin
    apb_result_t result;
    int start_count;
    forever begin
      wait (op_request);
      result.rdata = 32'h0;
      result.error = 1'b0;
      result.waits = 0;
      result.aborted = 1'b0;
      case (op_kind)
        OP_ACCESS: apb_checked(op_first[0], 12'(op_second), op_value[31:0], result);
        OP_EXPECT: begin
          serve_read(12'(op_first), result);
          if (!result.aborted && !result.error && result.rdata !== op_value[31:0])
            fail($sformatf("read of %h returned %h, expected %h", 12'(op_first), result.rdata, op_value[31:0]));
        end
        OP_BLOCKS: begin
          start_count = blocks_counter;
          serve_read(12'h008, result);
          if (!result.aborted && !result.error && (result.rdata < start_count || result.rdata > blocks_counter))
            fail($sformatf("BLOCKS reads %0d during traffic, expected %0d to %0d", result.rdata, start_count, blocks_counter));
        end
        OP_STATUS: begin
          serve_read(12'h004, result);
          op_status = result.rdata;
          op_ok = !result.aborted && !result.error;
          if (op_ok && (op_status[31:14] != 0 || op_status[7:2] != 0 || op_status[13:8] > POOL))
            fail($sformatf("STATUS reads %h, with bits set outside its fields", op_status));
        end
        OP_STAGE: serve_stage(op_first, op_value[31:0], op_second);
        OP_COMMIT: serve_commit(op_first, op_value[31:0], result);
        OP_WRITE_WORD: serve_write_word(op_first, op_value, op_second[0]);
        OP_CHECK_WORD: serve_check_word(op_first);
        OP_READ_SUB: serve_read_sub(op_first, op_second);
        OP_CONFIGURE: serve_configure(op_first, op_second);
        default: fail("unknown register operation");
      endcase
      op_result = result;
      op_request = 1'b0;
    end
  end

  task automatic run_op(op_t kind, int first, int second, logic [255:0] value);
    wait (!op_request);
    op_kind = kind;
    op_first = first;
    op_second = second;
    op_value = value;
    op_request = 1'b1;
    wait (!op_request);
  endtask

  task automatic apb_call(bit write, logic [11:0] address, logic [31:0] wdata, output apb_result_t result);
    run_op(OP_ACCESS, write, address, 256'(wdata));
    result = op_result;
  endtask

  task automatic apb_read(logic [11:0] address, output apb_result_t result);
    run_op(OP_ACCESS, 0, address, 256'h0);
    result = op_result;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected);
    run_op(OP_EXPECT, address, 0, 256'(expected));
  endtask

  // BLOCKS during traffic lies between the counts before and after the access
  task automatic check_blocks();
    run_op(OP_BLOCKS, 0, 0, 256'h0);
  endtask

  task automatic read_status(output logic [31:0] value, output bit ok);
    run_op(OP_STATUS, 0, 0, 256'h0);
    value = op_status;
    ok = op_ok;
  endtask

  task automatic stage(int sub, logic [31:0] value, int word = -1);
    run_op(OP_STAGE, sub, word, 256'(value));
  endtask

  task automatic commit(int word, logic [31:0] top, output apb_result_t result);
    run_op(OP_COMMIT, word, 0, 256'(top));
    result = op_result;
  endtask

  task automatic write_word(int word, logic [255:0] value, bit all = 1'b1);
    run_op(OP_WRITE_WORD, word, all, value);
  endtask

  task automatic check_word(int word);
    run_op(OP_CHECK_WORD, word, 0, 256'h0);
  endtask

  task automatic read_sub(int word, int sub);
    run_op(OP_READ_SUB, word, sub, 256'h0);
  endtask

  task automatic configure_group(int group, int style);
    run_op(OP_CONFIGURE, group, style, 256'h0);
  endtask

  // Resets

  int core_resets_started = 0;
  int core_resets_ended = 0;

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_pin_low = 1'b1;
    core_pin_changes++;
    core_fall_time = $realtime;
    fall_cycle = cycle;
    model.forget_since(cycle - RESET_FORGET_CYCLES);
    model.reset_core();
    stream.delete();
    jobs.delete();
    taken_serial = pushed_serial;
    core_resets_started++;
    blocks_closed = 0;
    blocks_done = 0;
    done_prev1 = 0;
    done_prev2 = 0;
    blocks_counter = 0;
    held_state = 0;
    last_entry_cycle = -10;
    for (int s = 0; s < MAX_STRETCHES; s++)
      if (stretch_first[s] >= 0)
        stretch_broken[s] = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_pin_low = 1'b0;
    core_pin_changes++;
    core_rise_time = $realtime;
    rise_cycle = cycle;
    core_resets_ended++;
  endtask

  function automatic void apb_reset_assert();
    apb_rst_n = 1'b0;
    apb_pin_low = 1'b1;
    apb_edges_since_change = 0;
    for (int j = 0; j < 7; j++)
      staging[j] = 32'h0;
  endfunction

  function automatic void apb_reset_release();
    if (param_access_cut)
      param_cut_until = $realtime + 8 * APB_PERIOD;
    param_access_cut = 1'b0;
    apb_rise_time = $realtime;
    apb_rst_n = 1'b1;
    apb_pin_low = 1'b0;
    apb_edges_since_change = 0;
  endfunction

  task automatic apb_reset(realtime width);
    apb_reset_assert();
    #(width);
    apb_reset_release();
  endtask

  // Back-to-back accesses of one kind (ID read, STATUS read, parameter write) that the master keeps in
  // their access phase while apb_rst_n is low. The monitor above checks that none completes between the
  // second edge after the fall and the second edge after the rise. A write left open is settled by a read-back.
  event reset_in_access;
  bit reset_released = 1'b1;
  realtime reset_delay;
  realtime reset_width;

  initial
    forever begin
      @(reset_in_access);
      #(reset_delay);
      apb_reset_assert();
      #(reset_width);
      apb_reset_release();
      reset_released = 1'b1;
    end

  task automatic accesses_across_apb_reset(int kind, int word, realtime delay, realtime width);
    logic [11:0] address;
    logic [255:0] value;
    bit write;
    bit committed;
    bit completes;
    write = kind == 2;
    address = (kind == 0) ? 12'h000 : (kind == 1) ? 12'h004 : 12'h800 + 12'(32 * word + 28);
    for (int j = 0; j < 7; j++)
      value[32 * j +: 32] = staging[j];
    value[255:224] = random32();
    if (write) begin
      model.write_begin(word, value);
      param_port_busy = 1'b1;
      param_write_busy = 1'b1;
    end
    apb_busy = 1'b1;
    committed = 1'b0;
    @(posedge apb_clk);
    reset_released = 1'b0;
    reset_delay = delay;
    reset_width = width;
    -> reset_in_access;
    while (!reset_released) begin
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? value[255:224] : random32();
      @(negedge apb_clk);
      apb_penable = 1'b1;
      completes = 1'b0;
      while (!reset_released) begin
        #(APB_PERIOD / 4.0);
        if (apb_pready === 1'b1) begin
          completes = 1'b1;
          break;
        end
        @(negedge apb_clk);
      end
      if (completes) begin
        if (write && apb_pslverr === 1'b0)
          committed = 1'b1;
        @(posedge apb_clk);
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
    if (write) begin
      param_port_busy = 1'b0;
      param_write_busy = 1'b0;
      held_state = 2;
      if (committed)
        model.write_commit();
    end
    repeat (3)
      @(posedge apb_clk);
  endtask

  // Power-up: both resets, then the register values of a quiet slice
  task automatic start();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(4.2 * APB_PERIOD);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_pin_low = 1'b0;
    apb_edges_since_change = 0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_pin_low = 1'b0;
    core_pin_changes++;
    core_rise_time = $realtime;
    rise_cycle = cycle;
    wait_cycles(16);
    expect_read(12'h000, ID_VALUE);
    expect_read(12'h004, STATUS_QUIET);
    expect_read(12'h008, 32'h0);
  endtask

  // At a quiet point the registers are exact
  task automatic check_quiet();
    logic [31:0] expected;
    drain_all();
    wait_cycles(30);
    if (model.open_rows() != 0)
      expected = {18'h0, 6'(POOL - model.open_rows()), 8'h02};
    else
      expected = STATUS_QUIET;
    expect_read(12'h004, expected);
    expect_read(12'h008, blocks_counter);
  endtask

  task automatic finish_traffic();
    push_marker();
    check_quiet();
  endtask

  // Rows a cycle over a numbered stretch; 0 when it was broken by a reset
  function automatic real stretch_rate(int id);
    if (stretch_rows[id] == 0 || stretch_broken[id])
      return 0.0;
    return real'(stretch_rows[id]) / real'(stretch_last[id] - stretch_first[id] + 1);
  endfunction

  task automatic expect_full_rate(int id, string what);
    if (stretch_rows[id] < 2)
      fail($sformatf("%s: stretch %0d has %0d rows", what, id, stretch_rows[id]));
    else if (stretch_last[id] - stretch_first[id] + 1 != stretch_rows[id])
      fail($sformatf("%s: %0d rows took %0d cycles, expected one row a cycle", what, stretch_rows[id],
                     stretch_last[id] - stretch_first[id] + 1));
  endtask

  // Rows of each block closed from block number first on
  function automatic void expect_blocks(int first, int expected [$], string what);
    string got;
    string want;
    got = "";
    want = "";
    for (int i = first; i < block_rows.size(); i++)
      got = {got, $sformatf(" %0d", block_rows[i])};
    foreach (expected[i])
      want = {want, $sformatf(" %0d", expected[i])};
    if (got != want)
      fail($sformatf("%s: blocks closed with rows%s, expected%s", what, got, want));
  endfunction

  // Runs

  int groups [$];

  function automatic int any_group();
    return groups[pick(0, groups.size() - 1)];
  endfunction

  // Tiles of every shape the core sends, at full rate with groups of two rows or more
  task automatic mixed_traffic(int rows, int bank_start, bit all_last = 1'b0);
    int count;
    int splits;
    int group;
    int bank;
    int sent;
    int previous;
    sent = 0;
    bank = bank_start;
    previous = any_group();
    while (sent < rows) begin
      case (pick(0, 5))
        0: begin
          count = 1;
          splits = pick(2, 4);
        end
        1: begin
          count = 2;
          splits = pick(1, 3);
        end
        2: begin
          count = 3;
          splits = pick(1, 3);
        end
        3: begin
          count = pick(4, 9);
          splits = pick(1, 2);
        end
        default: begin
          count = pick(2, 9);
          splits = 1;
        end
      endcase
      if (all_last || sent == 0)
        count = pick(2, 9);
      if (all_last)
        splits = 1;
      group = (count == 1) ? previous : any_group();
      previous = group;
      push_tile(bank, pick(0, 127), count, splits, group, 0, chance(10));
      bank = (random32() % 3 == 0) ? 1 - bank : bank;
      sent += count * splits;
    end
  endtask

  // Sustained hazard workload, the power workload and the bench figures
  task automatic run_workload();
    int id;
    real rate;
    longint rows_sum;
    longint cycles_sum;
    groups = '{0, 3, 9, 14, 22, 31};
    foreach (groups[i])
      configure_group(groups[i], 0);

    // Latency of a block closed by its eighth row, then by a marker
    wait_cycles(40);
    push_tile(0, 8, 8, 1, groups[0]);
    drain_all();
    wait_cycles(10);
    push_tile(1, 20, 3, 1, groups[1]);
    push_marker();
    drain_all();

    $display("FIGURE traffic_start_ns %0.1f", $realtime);

    // Same row back to back, one-row tiles
    current_stretch = 1;
    for (int t = 0; t < 60; t++)
      push_tile(t % 2, pick(0, 127), 1, 3, groups[(t / 2) % groups.size()]);

    // Two-row tiles with back-to-back splits and bank switches
    current_stretch = 2;
    for (int t = 0; t < 80; t++)
      push_tile(t % 2, 2 * t, 2, pick(2, 3), groups[t % groups.size()]);

    // Three-row tiles
    current_stretch = 3;
    for (int t = 0; t < 50; t++)
      push_tile(pick(0, 1), pick(0, 127), 3, pick(2, 3), any_group());

    // S1: every row a last split, the whole credit loop at one row a cycle
    current_stretch = 4;
    mixed_traffic(900, 0, 1'b1);

    // Mixed tiles
    current_stretch = 5;
    mixed_traffic(800, 1);
    current_stretch = 0;
    push_marker();
    push_bubbles(4);

    // Every row a last split again, after a partial block
    current_stretch = 6;
    mixed_traffic(500, 1, 1'b1);
    current_stretch = 0;
    drain_all();
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    finish_traffic();

    rows_sum = 0;
    cycles_sum = 0;
    for (id = 1; id <= 6; id++) begin
      expect_full_rate(id, "sustained workload");
      rows_sum += stretch_rows[id];
      cycles_sum += stretch_last[id] - stretch_first[id] + 1;
    end
    rate = real'(rows_sum) / real'(cycles_sum);
    $display("FIGURE rows_per_cycle %0.4f", rate);
    if (rows_sum != cycles_sum)
      fail($sformatf("sustained workload ran at %0.4f rows a cycle, expected 1.0", rate));
    if (latency_measured < 0) begin
      fail("no block met the conditions of the latency measurement");
    end else begin
      $display("FIGURE latency_cycles %0d", latency_measured - 1 - OUTPUT_STAGES);
      if (latency_measured - 1 - OUTPUT_STAGES != 9)
        fail($sformatf("latency is %0d cycles, expected 9", latency_measured - 1 - OUTPUT_STAGES));
    end
  endtask

  // Read-modify-write hazards
  task automatic run_hazards();
    logic [7:0] row;
    groups = '{2, 5, 17};
    configure_group(2, 1);
    configure_group(5, 0);
    configure_group(17, 2);

    // S6: tiles of one to three rows, splits back to back
    current_stretch = 1;
    for (int count = 1; count <= 3; count++)
      for (int splits = 2; splits <= 4; splits++)
        for (int t = 0; t < 3; t++)
          push_tile(t % 2, 40 + 7 * t, count, splits, groups[t]);
    current_stretch = 0;

    // M7: the same row 1 to 5 beats apart, by other rows and by bubbles
    for (int apart = 1; apart <= 5; apart++) begin
      push_tile(0, 60, apart, 4, 5);
      push_tile(1, 61, 1, 3, 2, apart - 1);
    end

    // Rows differing in one address bit, the bank bit included
    for (int b = 0; b < 8; b++) begin
      row = 8'(pick(0, 255));
      push_rows(row, row ^ 8'(1 << b), 8'h00, 2, 3, 17);
      push_rows(row ^ 8'(1 << b), row, 8'h00, 2, 2, 2);
    end
    for (int b = 0; b < 8; b++) begin
      row = 8'(pick(0, 255));
      push_rows(row, row ^ 8'(1 << b), row ^ 8'(1 << ((b + 3) % 8)), 3, 3, 5);
    end

    // A new tile on a row right after its last split: the first split drops the forwarded sum
    for (int apart = 1; apart <= 4; apart++) begin
      push_tile(1, 90, apart, 2, 17);
      push_tile(1, 90, apart, 2, 17);
    end
    push_row(8'h33, 2, 1'b1, 1'b0, 2);
    push_row(8'h33, 2, 1'b0, 1'b1, 2);
    push_row(8'h33, 2, 1'b1, 1'b1, 1);
    push_row(8'h33, 2, 1'b1, 1'b0, 1);
    push_row(8'h33, 2, 1'b0, 1'b1, 1);

    // Wrapping sums
    for (int t = 0; t < 6; t++)
      push_tile(t % 2, 100, 2, 4, 5, 0, 1'b1);

    // The same shapes with the drain stopped at random by the credits
    wb_high_percent = 35;
    for (int t = 0; t < 120; t++)
      push_tile(pick(0, 1), pick(0, 3), pick(1, 3), pick(1, 4), any_group());
    wb_high_percent = 100;
    finish_traffic();
    expect_full_rate(1, "short tiles");
  endtask

  // The credit loop, wb_ready low for long stretches, the pool empty
  task automatic run_credits();
    logic [31:0] status;
    bit ok;
    longint start_count;
    groups = '{1, 6};
    configure_group(1, 0);
    configure_group(6, 1);

    // S1: every row a last split, wb_ready high
    current_stretch = 1;
    mixed_traffic(400, 0, 1'b1);
    current_stretch = 0;
    push_marker();
    drain_all();
    expect_full_rate(1, "credit loop");

    // wb_ready low from a quiet start: exactly the pool is taken in
    wait_cycles(20);
    wb_high_percent = 0;
    start_count = last_rows_taken;
    for (int r = 0; r < 44; r++)
      push_row(8'(r), (r / 4) % 2 ? 1 : 6, 1'b1, 1'b1, 1);
    wait_cycles(150);
    if (last_rows_taken - start_count != POOL)
      fail($sformatf("%0d last-split rows taken in with wb_ready low, expected %0d", last_rows_taken - start_count, POOL));
    read_status(status, ok);
    if (ok && status !== 32'h0)
      fail($sformatf("STATUS reads %h with the pool empty, expected 0", status));
    if (drain_ready !== 1'b0)
      fail("drain_ready high with the pool empty");

    // Rows that take no credit and markers wait as well
    push_tile(0, 70, 2, 3, 6);
    push_marker();
    wait_cycles(60);
    wb_high_percent = 100;
    drain_all();

    // Long stretches of wb_ready low
    fork
      begin
        mixed_traffic(700, 1);
        push_marker();
      end
      begin
        for (int k = 0; k < 8; k++) begin
          wait_cycles(pick(20, 60));
          wb_high_percent = 0;
          wait_cycles(pick(60, 160));
          wb_high_percent = 100;
        end
      end
    join
    drain_all();

    // Consumer at random rates
    for (int i = 0; i < 3; i++) begin
      wb_high_percent = 80 - 30 * i;
      mixed_traffic(250, i % 2);
    end
    wb_high_percent = 100;
    finish_traffic();
  endtask

  // The close marker
  task automatic run_close();
    logic [31:0] status;
    bit ok;
    longint start_count;
    int first_block;
    int short_tiles [$];
    groups = '{4, 11};
    configure_group(4, 0);
    configure_group(11, 1);

    // Marker on an empty block
    push_marker();
    push_bubbles(10);
    push_marker();
    push_marker();
    check_quiet();

    // Tiles of 1 to 9 rows, each closed by a marker
    for (int count = 1; count <= 9; count++) begin
      push_tile(count % 2, 10 * count, count, 1 + count % 3, count % 2 ? 4 : 11);
      push_marker();
    end
    check_quiet();

    // Open block seen in STATUS, then markers between back-to-back tiles
    push_tile(0, 3, 3, 1, 4);
    check_quiet();
    push_marker();
    push_tile(0, 3, 5, 1, 4);
    push_marker();
    push_tile(1, 50, 2, 1, 11);
    push_row(8'h07, 11, 1'b1, 1'b1, 1);
    push_marker();
    push_row(8'h08, 11, 1'b1, 1'b1, 1);
    push_marker();
    push_marker();
    push_tile(1, 9, 8, 1, 4);
    push_marker();
    push_tile(0, 40, 2, 2, 4);
    push_marker();
    check_quiet();

    // R1: single-split tiles of 8 and 6 rows back to back in bank 0, the marker right behind the
    // second and the next tile right behind the marker, all without a pause
    first_block = block_rows.size();
    current_stretch = 1;
    push_tile(0, 0, 8, 1, 4);
    push_tile(0, 0, 6, 1, 11);
    push_marker();
    push_tile(0, 0, 8, 1, 4);
    push_tile(0, 8, 3, 1, 11);
    current_stretch = 0;
    push_marker();
    check_quiet();
    expect_blocks(first_block, '{8, 6, 8, 3}, "tiles of 8 and 6 rows");
    if (stretch_last[1] - stretch_first[1] + 1 != stretch_rows[1] + 1)
      fail($sformatf("tiles of 8, 6, 8 and 3 rows with one marker took %0d cycles, expected %0d",
                     stretch_last[1] - stretch_first[1] + 1, stretch_rows[1] + 1));

    // R2: long streams of two-row tiles, with two splits and then with one, sharing blocks in
    // arrival order, and one marker at the end
    first_block = block_rows.size();
    current_stretch = 2;
    for (int t = 0; t < 200; t++)
      push_tile(t % 2, 2 * (t % 60), 2, 2, (t % 3 == 0) ? 4 : 11);
    current_stretch = 3;
    for (int t = 0; t < 203; t++)
      push_tile((t / 5) % 2, 2 * (t % 60), 2, 1, (t % 2 == 0) ? 4 : 11);
    current_stretch = 0;
    push_marker();
    check_quiet();
    short_tiles = '{};
    for (int b = 0; b < 100; b++)
      short_tiles.push_back(8);
    short_tiles.push_back(6);
    expect_blocks(first_block, short_tiles, "two-row tiles");
    expect_full_rate(2, "two-row tiles with two splits");
    expect_full_rate(3, "two-row tiles with one split");
    $display("two-row tiles: %0.4f rows a cycle with two splits, %0.4f with one", stretch_rate(2), stretch_rate(3));

    // Consecutive short tiles share blocks
    push_tile(0, 0, 3, 1, 4);
    push_tile(1, 0, 5, 2, 11);
    push_tile(0, 16, 2, 1, 4);
    push_tile(0, 18, 2, 3, 4);
    push_tile(0, 20, 2, 1, 11);
    push_tile(0, 22, 2, 1, 4);
    push_tile(1, 30, 1, 1, 11);
    push_tile(1, 31, 3, 2, 11);
    push_tile(1, 34, 2, 1, 4);
    push_marker();
    check_quiet();

    // S3: marker behind rows still held back by drain_ready
    wb_high_percent = 0;
    start_count = last_rows_taken;
    push_tile(0, 60, 34, 1, 4);
    push_marker();
    wait_cycles(120);
    if (last_rows_taken - start_count != POOL)
      fail($sformatf("%0d rows taken in with wb_ready low, expected %0d", last_rows_taken - start_count, POOL));
    wb_high_percent = 100;
    drain_all();
    check_quiet();

    // S2: close with wb_ready low and the pool nearly empty
    wb_high_percent = 0;
    start_count = last_rows_taken;
    push_tile(1, 0, 25, 1, 11);
    push_marker();
    push_tile(1, 30, 6, 1, 11);
    push_marker();
    wait_cycles(120);
    if (last_rows_taken - start_count != 25)
      fail($sformatf("%0d rows taken in before the close took its credits, expected 25", last_rows_taken - start_count));
    read_status(status, ok);
    if (ok && status !== 32'h0)
      fail($sformatf("STATUS reads %h after a close emptied the pool, expected 0", status));
    wb_high_percent = 100;
    drain_all();
    check_quiet();

    // Markers among random tiles, random consumer
    wb_high_percent = 60;
    for (int t = 0; t < 100; t++) begin
      push_tile(pick(0, 1), pick(0, 127), pick(1, 9), pick(1, 3), any_group());
      if (chance(40))
        push_marker();
      if (chance(20))
        push_bubbles(pick(1, 10));
    end
    wb_high_percent = 100;
    finish_traffic();
  endtask

  // Group changes and parameter access during traffic
  task automatic run_groups();
    logic [255:0] value;
    int rows;
    groups = '{0, 1, 2, 7, 8, 13, 20, 30};
    foreach (groups[i])
      configure_group(groups[i], 0);

    // M6: one-row tiles changing group on every row, one row every two cycles
    push_bubbles(8);
    current_stretch = 1;
    rows = 40;
    for (int r = 0; r < rows; r++)
      push_row(8'(r), groups[r % groups.size()], 1'b1, 1'b1, 1);
    current_stretch = 0;
    push_bubbles(8);

    // Back to full rate with groups of two rows
    current_stretch = 2;
    for (int r = 0; r < 60; r++)
      push_row(8'(r + 64), groups[(r / 2) % groups.size()], 1'b1, 1'b1, 1);
    current_stretch = 0;
    push_bubbles(8);

    // A group change after a row that is not a last split, or after a bubble, costs nothing
    current_stretch = 3;
    for (int r = 0; r < 30; r++) begin
      push_row(8'(r), groups[r % groups.size()], 1'b1, 1'b1, 1);
      push_row(8'(r + 128), groups[0], 1'b1, 1'b0, 2);
    end
    current_stretch = 0;
    for (int r = 0; r < 30; r++) begin
      push_row(8'(r), groups[r % groups.size()], 1'b1, 1'b1, 1);
      push_bubbles(1);
    end
    drain_all();
    if (stretch_last[1] - stretch_first[1] + 1 != 2 * rows - 1)
      fail($sformatf("%0d one-row tiles changing group took %0d cycles, expected %0d", rows,
                     stretch_last[1] - stretch_first[1] + 1, 2 * rows - 1));
    expect_full_rate(2, "groups of two rows");
    expect_full_rate(3, "group changes between other rows");
    $display("rows a cycle: %0.3f changing group on every row, %0.3f with groups of two", stretch_rate(1), stretch_rate(2));

    // Parameter reads and writes against the fetch, then against a pending and a held group
    rows = int'(rows_taken);
    fork
      begin
        for (int t = 0; t < 300; t++)
          push_row(8'(t), groups[t % 3], 1'b1, 1'b1, 1);
        mixed_traffic(600, 0);
        for (int t = 0; t < 600; t++)
          push_row(8'(t), groups[3 + (t / 2) % 2], 1'b1, 1'b1, 1);
        for (int t = 0; t < 600; t++)
          push_row(8'(t), groups[5], 1'b1, 1'b1, 1);
      end
      begin
        for (int k = 0; k < 6; k++)
          read_sub(2 * groups[k % 3] + k % 2, k);
        for (int k = 0; k < 8; k++) begin
          int group;
          group = any_group();
          read_sub(2 * group + pick(0, 1), pick(0, 7));
          value = model.word_value(2 * group);
          value[32 * pick(0, 7) +: 32] = random32();
          write_word(2 * group, value, 1'b0);
        end
        wait (rows_taken > rows + 940);
        for (int k = 0; k < 6; k++) begin
          value = model.word_value(2 * groups[4] + k % 2);
          value[32 * pick(0, 7) +: 24] = random32();
          write_word(2 * groups[4] + k % 2, value, 1'b0);
        end
        wait (rows_taken > rows + 1540);
        for (int k = 0; k < 6; k++) begin
          value = model.word_value(2 * groups[5] + k % 2);
          value[32 * pick(0, 7) +: 16] = random32();
          write_word(2 * groups[5] + k % 2, value, 1'b0);
          check_blocks();
        end
      end
    join
    drain_all();

    // Staging writes and STATUS reads never stop the drain
    current_stretch = 4;
    fork
      mixed_traffic(500, 1, 1'b1);
      begin
        logic [31:0] status;
        bit ok;
        for (int k = 0; k < 6; k++) begin
          stage(pick(0, 6), random32());
          read_status(status, ok);
          if (ok && status[0])
            fail("STATUS shows the slice idle during traffic");
        end
      end
    join
    current_stretch = 0;
    finish_traffic();
    expect_full_rate(4, "traffic with STATUS reads and staging writes");

    // A group written while unused is used with its new words
    configure_group(25, 0);
    groups = '{25};
    mixed_traffic(60, 0);
    finish_traffic();
  endtask

  // One-row tiles that alternate between two groups, so that the parameter port is often busy with fetches
  bit fetch_traffic = 1'b0;
  int fetch_rows = 0;

  initial
    forever begin
      wait (fetch_traffic);
      push_row(8'(pick(0, 255)), pick(0, 1) ? 3 : 12, 1'b1, 1'b1, 1);
      fetch_rows++;
      throttle();
    end

  // A new write read back at once, which a late replay of an earlier write would overwrite
  task automatic expect_no_replay(int word);
    logic [255:0] value;
    for (int j = 0; j < 8; j++)
      value[32 * j +: 32] = random32();
    write_word(word, value, 1'b0);
    check_word(word);
  endtask

  // Each reset alone, the first beat and access after each
  task automatic run_resets();
    apb_result_t result;
    logic [255:0] value;
    logic [31:0] status;
    bit ok;
    int word;
    int resets_before;
    int carried;
    int dropped;
    int started_before;
    int quiet_checks;
    groups = '{3, 10, 12};
    configure_group(3, 0);
    configure_group(10, 1);
    configure_group(12, 2);

    // Sums and parameters survive a core reset
    push_tile(1, 16, 4, 1, 3);
    push_tile(1, 16, 4, 2, 10);
    push_marker();
    for (int r = 0; r < 4; r++)
      push_row(8'(r + 80), 3, 1'b1, 1'b0, 3);
    drain_all();
    if (blocks_counter != 1)
      fail($sformatf("%0d blocks sent, expected 1", blocks_counter));
    expect_read(12'h008, blocks_counter);
    wait_cycles(20);
    core_reset(12);
    wait_cycles(10);
    expect_read(12'h004, STATUS_QUIET);
    expect_read(12'h008, 32'h0);
    for (int r = 0; r < 4; r++)
      push_row(8'(r + 80), 10, 1'b0, 1'b1, 3);
    push_marker();
    check_quiet();

    // Blocks waiting and one part sent when the core reset comes: all dropped, the pool back to 32
    wb_high_percent = 0;
    push_tile(0, 0, 40, 1, 12);
    wait_cycles(80);
    wb_high_percent = 100;
    wait_cycles(pick(3, 6));
    wb_high_percent = 0;
    wait_cycles(20);
    if (model.waiting_blocks() < 2 || model.head().sent == 0 || model.head().sent == LANES)
      fail($sformatf("%0d blocks waiting and %0d beats of the first sent, expected a part-sent block and more behind it",
                     model.waiting_blocks(), (model.waiting_blocks() != 0) ? model.head().sent : 0));
    core_reset(10);
    wb_high_percent = 100;
    check_quiet();

    // S4, M5: core reset alone in mid-traffic, with APB accesses before, during and right after it
    allow_unknown = 1'b1;
    wb_high_percent = 70;
    resets_before = core_resets_started;
    fork
      begin
        while (core_resets_started <= resets_before) begin
          push_tile(pick(0, 1), pick(0, 127), pick(1, 9), pick(1, 3), any_group());
          throttle();
        end
        wait (core_resets_ended > resets_before);
        for (int t = 0; t < 60; t++)
          push_tile(pick(0, 1), pick(0, 127), pick(1, 9), pick(1, 3), any_group());
        push_marker();
      end
      begin
        wait_cycles(250);
        core_reset(640);
      end
      begin
        while (core_resets_started <= resets_before) begin
          read_status(status, ok);
          if (ok && status[0])
            fail("STATUS shows the slice idle during traffic");
        end
        wait_cycles(30);
        expect_read(12'h000, ID_VALUE);
        read_status(status, ok);
        apb_read(12'h008, result);
        read_sub(2 * 3, 1);
        value = model.word_value(2 * 3 + 1);
        value[31:0] = ~value[31:0];
        stage(0, value[31:0]);
        commit(2 * 3 + 1, value[255:224], result);
        expect_read(12'h000, ID_VALUE);
        wait (core_resets_ended > resets_before);
        read_status(status, ok);
        apb_read(12'h008, result);
        check_word(2 * 3 + 1);
      end
    join
    wb_high_percent = 100;
    finish_traffic();

    // Core reset alone at its minimum width and longer, in mid-traffic, with a drain beat and an APB
    // access in the first cycle after each
    wb_high_percent = 80;
    for (int k = 0; k < 6; k++) begin
      resets_before = core_resets_started;
      fork
        begin
          while (core_resets_started <= resets_before) begin
            push_tile(pick(0, 1), pick(0, 127), pick(1, 9), pick(1, 3), any_group());
            throttle();
          end
          wait (core_resets_ended > resets_before);
          for (int t = 0; t < 12; t++)
            push_tile(pick(0, 1), pick(0, 127), pick(1, 9), pick(1, 3), any_group());
          push_marker();
        end
        begin
          wait_cycles(pick(60, 200));
          core_reset((k < 3) ? 2 : 3 * k);
        end
        begin
          wait (core_resets_ended > resets_before);
          case (k % 3)
            0: read_status(status, ok);
            1: read_sub(2 * 3 + 1, k);
            default: expect_read(12'h000, ID_VALUE);
          endcase
        end
      join
      finish_traffic();
    end
    wb_high_percent = 100;

    // A core reset in a run of close markers, one of them sent after the pin falls, then a quiet slice in
    // the first STATUS read after it. A marker still waiting at lane 0 when the reset ends is a new one,
    // so that read is not checked.
    quiet_checks = 0;
    for (int k = 0; k < 12; k++) begin
      for (int m = 0; m < 30; m++)
        push_marker();
      wait_cycles(10 + k);
      resets_before = core_resets_ended;
      started_before = core_resets_started;
      fork
        core_reset(2 + k % 3);
        begin
          wait (core_resets_started > started_before);
          push_marker();
        end
        begin
          wait (core_resets_ended > resets_before);
          if (stream.size() == 0 && !history[presented % 16].last) begin
            expect_read(12'h004, STATUS_QUIET);
            quiet_checks++;
          end
        end
      join
      wait_cycles(20);
    end
    if (quiet_checks < 6)
      fail($sformatf("only %0d of 12 core resets in a run of markers left no marker behind", quiet_checks));

    // S4: core reset at each phase of a parameter write
    for (int phase = 0; phase < 10; phase++) begin
      word = 2 * 12;
      value = model.word_value(word);
      value = ~value;
      fork
        write_word(word, value);
        begin
          @(param_write_started);
          #(4.0 * phase + 0.3);
          core_reset(6 + 3 * phase);
        end
      join
      wait_cycles(24);
      check_word(word);
      expect_no_replay(word);
    end

    // APB reset alone in mid-traffic, with an access cut off and one right after
    current_stretch = 1;
    fork
      for (int t = 0; t < 400; t++)
        push_row(8'(t), 10, 1'b1, 1'b1, 1);
      begin
        wait_cycles(60);
        fork
          apb_read(12'h004, result);
          begin
            #(1.5 * APB_PERIOD);
            @(posedge apb_clk);
            #(0.1 * APB_PERIOD);
            apb_reset_assert();
            repeat (3)
              @(posedge apb_clk);
            #(0.1 * APB_PERIOD);
            apb_reset_release();
          end
        join
        if (!result.aborted)
          fail("a STATUS read cut off by an APB reset completed");
        result.waits = 0;
        apb_read(12'h000, result);
        if (result.waits < 1)
          fail("an access right after an APB reset completed before the domain left reset");
        if (result.rdata !== ID_VALUE)
          fail($sformatf("ID reads %h after an APB reset", result.rdata));
        read_status(status, ok);
      end
    join
    current_stretch = 0;
    drain_all();
    expect_full_rate(1, "drain during an APB reset");

    // APB reset alone at its minimum width and longer, in mid-traffic, with an access in the first
    // cycle after each
    current_stretch = 2;
    fork
      for (int t = 0; t < 800; t++)
        push_row(8'(t), 12, 1'b1, 1'b1, 1);
      for (int k = 0; k < 6; k++) begin
        wait_cycles(pick(20, 60));
        #(1.7 * k);
        apb_reset((k < 3) ? 2.0 * APB_PERIOD : (2.0 + 0.7 * k) * APB_PERIOD);
        case (k % 3)
          0: begin
            apb_read(12'h000, result);
            if (result.waits < 1)
              fail("an ID read in the first cycle after an APB reset completed before the domain left reset");
            if (result.rdata !== ID_VALUE || result.error)
              fail($sformatf("ID read after an APB reset returned %h with apb_pslverr %b", result.rdata, result.error));
          end
          1: read_sub(2 * 12, k);
          default: begin
            read_status(status, ok);
            if (!ok)
              fail("STATUS read after an APB reset did not complete normally");
          end
        endcase
      end
    join
    current_stretch = 0;
    drain_all();
    expect_full_rate(2, "drain during short APB resets");

    // S5, R3: APB reset of the minimum width, and a longer one, at many phases of a pending parameter
    // write. The 1.37 ns step moves both pin edges across the phases of both clocks. Every other write
    // follows a STATUS read at once, so that its request waits for the acknowledge of the read to fall
    // and the reset can still drop it. The first access after the reset reads the word back, whole old
    // or whole new, and a new write read back at once shows any replay of the dropped one.
    word = 2 * 10;
    carried = 0;
    dropped = 0;
    fetch_traffic = 1'b1;
    for (int phase = 0; phase < 48; phase++) begin
      value = model.word_value(word);
      value = ~value;
      for (int j = 0; j < 7; j++)
        stage(j, value[32 * j +: 32], word);
      fork
        begin
          if (phase % 2)
            read_status(status, ok);
          commit(word, value[255:224], result);
        end
        begin
          @(param_write_started);
          @(negedge apb_clk);
          #(1.37 * (phase / 2) + 0.3);
          apb_reset((phase % 6 >= 4) ? 3.1 * APB_PERIOD : 2.0 * APB_PERIOD);
        end
      join
      check_word(word);
      if (model.word_value(word) === value)
        carried++;
      else
        dropped++;
      expect_no_replay(word);
    end
    fetch_traffic = 1'b0;
    drain_all();
    $display("parameter writes cut by an APB reset: %0d carried out, %0d dropped, %0d rows alongside", carried, dropped,
             fetch_rows);
    if (carried == 0 || dropped == 0)
      fail("the APB resets did not reach both outcomes of a pending parameter write");

    // Staging is cleared by the APB reset
    #(0.1 * APB_PERIOD);
    apb_reset(2.05 * APB_PERIOD);
    value = model.word_value(word);
    value[255:224] = random32();
    for (int j = 0; j < 7; j++)
      value[32 * j +: 32] = 32'h0;
    commit(word, value[255:224], result);
    check_word(word);
    write_word(word, ~value);

    // Drain traffic across both kinds of reset, with parameters that outlived them
    allow_unknown = 1'b1;
    mixed_traffic(200, 0);
    finish_traffic();

    // Accesses of each kind held in their access phase across an APB reset
    word = 2 * 10 + 1;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 16; offset++) begin
        accesses_across_apb_reset(kind, word, 1.0 + 2.5 * offset, (offset % 2) ? 2.05 * APB_PERIOD : 3.1 * APB_PERIOD);
        if (kind == 2)
          check_word(word);
      end
  endtask

  // Register map, reset values, error responses and staging
  task automatic run_apb();
    apb_result_t result;
    logic [255:0] value;
    logic [255:0] other;
    logic [11:0] address;
    logic [11:0] unmapped [9] = '{12'h00C, 12'h010, 12'h014, 12'h040, 12'h100, 12'h200, 12'h400, 12'h7FC, 12'h7F0};

    // Staging resets to zero
    commit(5, 32'hA5A5_0001, result);
    check_word(5);

    // Addresses with bit 1 or bit 0 set get the error response and change nothing
    for (int b = 1; b < 4; b++) begin
      for (int r = 0; r < 3; r++) begin
        apb_call(1'b0, 12'(4 * r) | 12'(b), 32'h0, result);
        apb_call(1'b1, 12'(4 * r) | 12'(b), random32(), result);
      end
      for (int j = 0; j < 8; j++) begin
        apb_call(1'b1, 12'h800 + 12'(32 * 5 + 4 * j) | 12'(b), random32(), result);
        apb_call(1'b0, 12'h800 + 12'(32 * 5 + 4 * j) | 12'(b), 32'h0, result);
      end
    end
    check_word(5);
    commit(8, 32'h5A5A_0002, result);
    check_word(8);

    // Unmapped addresses and writes to read-only registers
    foreach (unmapped[i]) begin
      address = unmapped[i];
      apb_call(1'b0, address, 32'h0, result);
      apb_call(1'b1, address, random32(), result);
    end
    for (int r = 0; r < 3; r++)
      apb_call(1'b1, 12'(4 * r), 32'hFFFF_FFFF, result);
    expect_read(12'h000, ID_VALUE);
    expect_read(12'h004, STATUS_QUIET);
    expect_read(12'h008, 32'h0);

    // Every sub-word of a word, then staging kept across words
    value = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
    write_word(6, value);
    check_word(6);
    other = value;
    other[255:224] = random32();
    commit(7, other[255:224], result);
    check_word(7);
    stage(3, 32'h1234_5678, 40);
    other[127:96] = 32'h1234_5678;
    other[255:224] = random32();
    commit(9, other[255:224], result);
    check_word(9);
    for (int j = 0; j < 8; j++)
      read_sub(6, j);

    // Every word address, back to back
    for (int w = 0; w < 64; w++) begin
      stage(0, 32'(w * 32'h0101_0101) ^ 32'hC3C3_0000, 63 - w);
      stage(4, random32(), w);
      commit(w, 32'(~w), result);
    end
    for (int w = 0; w < 64; w++) begin
      read_sub(w, 0);
      read_sub(w, 7);
      read_sub(w, w % 8);
    end

    // The fields reach the lanes in order: sub-word l is lane l
    groups = '{0, 21};
    configure_group(0, 1);
    configure_group(21, 3);
    mixed_traffic(200, 0);
    finish_traffic();
    expect_read(12'h000, ID_VALUE);
    expect_read(12'h004, STATUS_QUIET);

    // STATUS is not idle while a single row or marker is anywhere between its first lane and S9
    sparse_status(1'b0);
    sparse_status(1'b1);
  endtask

  // One first-split row, or one marker, every SPARSE_PERIOD beats. A beat stays in the deskew and the
  // pipeline for 17 cycles from its first lane to S9, so exactly one is always in flight, and every
  // STATUS read must show the slice busy with no output held.
  localparam int SPARSE_PERIOD = 17;

  task automatic sparse_status(bit markers);
    logic [31:0] status;
    bit ok;
    for (int k = 0; k < 320; k++) begin
      if (markers)
        push_marker();
      else
        push_row(8'(pick(0, 255)), 0, 1'b1, 1'b0, 1);
      push_bubbles(SPARSE_PERIOD - 1);
    end
    wait_cycles(3 * SPARSE_PERIOD);
    for (int k = 0; k < 48; k++) begin
      read_status(status, ok);
      if (jobs.size() == 0)
        fail("stimulus: sparse traffic ran out before the STATUS reads");
      if (ok && status !== 32'h0000_2002)
        fail($sformatf("STATUS reads %h with one %s in flight every %0d beats, expected 00002002",
                       status, markers ? "marker" : "row", SPARSE_PERIOD));
    end
    drain_all();
    wait_cycles(30);
    expect_read(12'h004, STATUS_QUIET);
  endtask

  // Random tiles, bubbles, markers, consumer rates and APB traffic
  task automatic run_random();
    int budget;
    bit done;
    logic [255:0] value;
    logic [31:0] status;
    bit ok;
    apb_result_t result;
    groups.delete();
    for (int g = 0; g < 8; g++)
      groups.push_back(pick(0, 31));
    foreach (groups[i])
      configure_group(groups[i], 0);
    budget = 3000;
    done = 1'b0;
    fork
      begin
        while (budget > 0) begin
          int count;
          int splits;
          count = pick(1, 9);
          splits = pick(1, 4);
          push_tile(pick(0, 1), pick(0, 127), count, splits, any_group(), chance(10) ? pick(0, 3) : 0, chance(10));
          budget -= count * splits;
          if (chance(25))
            push_marker();
          if (chance(15))
            push_bubbles(pick(1, 12));
          throttle();
        end
        done = 1'b1;
      end
      while (!done) begin
        wait_cycles(pick(20, 300));
        wb_high_percent = chance(20) ? 0 : chance(50) ? 100 : pick(10, 95);
      end
      begin
        while (!done) begin
          case (pick(0, 6))
            0: read_status(status, ok);
            1: begin
              int group;
              group = any_group();
              read_sub(2 * group + pick(0, 1), pick(0, 7));
            end
            2: begin
              int group;
              group = any_group();
              value = model.word_value(2 * group + 1);
              value[32 * pick(0, 7) +: 32] = pack_field(pick(0, 65535), pick(0, 31), pick(-128, 127), random32());
              write_word(2 * group + 1, value, 1'b0);
            end
            3: expect_read(12'h000, ID_VALUE);
            4: apb_call(random32() % 2, 12'h00C + 12'(4 * pick(0, 100)), random32(), result);
            5: begin
              if (seed % 3 == 0 && chance(30)) begin
                allow_unknown = 1'b1;
                core_reset(pick(2, 40));
              end
            end
            default: wait_cycles(pick(10, 200));
          endcase
        end
      end
    join
    wb_high_percent = 100;
    finish_traffic();
  endtask

  // Main

  initial begin
    string text;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    rng = rng ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    rng_data = rng_data ^ (64'(seed) * 64'h9FB2_1C65_1E98_DF25);
    for (int i = 0; i < 8; i++) begin
      void'(step(rng));
      void'(step(rng_data));
    end
    text = self_test();
    if (text != "")
      fail({"reference model:", text});
    start();
    case (test_name)
      "workload": run_workload();
      "hazards":  run_hazards();
      "credits":  run_credits();
      "close":    run_close();
      "groups":   run_groups();
      "resets":   run_resets();
      "apb":      run_apb();
      "random":   run_random();
      default:    fail({"unknown test ", test_name});
    endcase
    if (model.unknown_rows != 0 && !allow_unknown)
      fail($sformatf("%0d rows had undefined sums", model.unknown_rows));
    $display("test=%s seed=%0d: %0d rows taken in, %0d last splits, %0d blocks closed, %0d beats checked, %0d core cycles",
             test_name, seed, rows_taken, last_rows_taken, model.blocks_closed, beats_received, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
    $finish;
  end

  // Watchdog
  initial begin
    #(400_000.0);
    fail("watchdog: the run did not finish in 400 us");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
