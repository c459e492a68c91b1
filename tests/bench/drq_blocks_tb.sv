`timescale 1ns/1ps
// Testbench of the BLOCKS register against writeback stalls, driven and checked at the ports of the slice
module drq_blocks_tb;
  import drq_model::*;

  localparam int SCAN_CHAINS = 9;
  localparam real APB_PERIOD = 10.0;
  localparam int MAX_ERRORS = 10;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] BLOCKS_ADDRESS = 12'h008;
  localparam logic [31:0] STATUS_QUIET = 32'h0000_2003;
  localparam int GROUP_FULL = 5;
  localparam int GROUP_PARTIAL = 6;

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
  logic wb_ready = 1'b1;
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
  string test_name = "skid";
  real core_period = 0.9375;

  // Pseudo-random numbers
  bit [63:0] rng = 64'h3C6E_F372_FE94_F82B;

  function automatic int unsigned random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Error reporting
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in test=%s, run stopped", errors, test_name);
      $error("test=%s failed", test_name);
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
    #(3.1);
    forever begin
      #(APB_PERIOD / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // Drain source
  // lane_beat[l] is the beat whose element lane l shows, and it moves one lane on every transferred beat.

  typedef struct {
    bit valid;
    bit last;
    bit first;
    logic [7:0] row;
    logic [4:0] group;
    logic [32*LANES-1:0] data;
  } beat_t;

  drq_reference model = new();
  beat_t stream [$];
  beat_t lane_beat [LANES];
  bit moved = 1'b0;
  bit in_reset = 1'b1;
  longint pushed = 0;
  longint taken = 0;
  longint rows_taken = 0;

  function automatic beat_t bubble();
    beat_t beat;
    beat.valid = 1'b0;
    beat.last = 1'b0;
    beat.first = random32() % 2 != 0;
    beat.row = 8'(random32());
    beat.group = 5'(random32());
    for (int l = 0; l < LANES; l++)
      beat.data[32 * l +: 32] = random32();
    return beat;
  endfunction

  function automatic void present();
    drain_valid = lane_beat[0].valid;
    drain_last = lane_beat[0].last;
    drain_first = lane_beat[0].first;
    drain_row = lane_beat[0].row;
    drain_group = lane_beat[0].group;
    for (int l = 0; l < LANES; l++)
      drain_data[32 * l +: 32] = lane_beat[l].data[32 * l +: 32];
  endfunction

  function automatic logic [32*LANES-1:0] random_sums(int span);
    logic [32*LANES-1:0] value;
    for (int l = 0; l < LANES; l++)
      value[32 * l +: 32] = 32'(pick(-span, span));
    return value;
  endfunction

  // Single-split rows only, so every row lands in a block
  function automatic void push_row(int group);
    beat_t beat;
    beat = bubble();
    beat.valid = 1'b1;
    beat.last = 1'b1;
    beat.first = 1'b1;
    beat.row = 8'(random32());
    beat.group = 5'(group);
    beat.data = random_sums(300);
    stream.push_back(beat);
    pushed++;
  endfunction

  function automatic void push_bubbles(int count);
    repeat (count)
      stream.push_back(bubble());
  endfunction

  function automatic void push_marker();
    beat_t beat;
    beat = bubble();
    beat.last = 1'b1;
    stream.push_back(beat);
    pushed++;
  endfunction

  // A block of 1 to 8 rows, closed by a marker unless it is full
  function automatic void push_block(int rows, int group, int bubble_percent = 0);
    for (int r = 0; r < rows; r++) begin
      push_row(group);
      if (pick(0, 99) < bubble_percent)
        push_bubbles(pick(1, 3));
    end
    if (rows < BLOCK_ROWS)
      push_marker();
  endfunction

  function automatic void take_in(beat_t beat);
    string text;
    taken += beat.valid || beat.last;
    if (beat.valid) begin
      void'(model.take_row(cycle, beat.row, beat.group, beat.first, beat.last, beat.data, 1'b0, text));
      if (text != "")
        fail(text);
      rows_taken++;
    end else if (beat.last) begin
      void'(model.take_marker(cycle));
    end
  endfunction

  // Writeback consumer
  // TRIGGERED drops wb_ready for stall_length cycles, stall_delay cycles after beat stall_beat of a block
  // is first offered. With idle_low it also holds wb_ready low while wb_valid is low.
  typedef enum {STEADY, TRIGGERED, RANDOM, TOGGLE} consumer_t;

  consumer_t consumer = STEADY;
  int stall_beat = 0;
  int stall_delay = 0;
  int stall_length = 1;
  bit idle_low = 1'b0;
  int stall_percent = 0;
  int stall_shortest = 1;
  int stall_longest = 1;
  longint stall_start = 0;
  longint stall_end = 0;
  bit offered = 1'b0;
  longint offered_count = 0;
  longint beats_out = 0;
  longint beats_checked = 0;
  longint blocks_out = 0;
  longint stalls = 0;
  bit waiting = 1'b0;
  logic [63:0] waiting_data;

  function automatic void reset_consumer(consumer_t kind);
    consumer = kind;
    stall_start = 0;
    stall_end = 0;
  endfunction

  function automatic bit consumer_ready();
    bit valid;
    bit first_offer;
    valid = wb_valid === 1'b1;
    first_offer = valid && !(offered && offered_count == beats_out);
    offered = valid;
    offered_count = beats_out;
    case (consumer)
      TRIGGERED: begin
        if (first_offer && beats_out % LANES == stall_beat && cycle >= stall_end) begin
          stall_start = cycle + stall_delay;
          stall_end = stall_start + stall_length;
          stalls++;
        end
        if (cycle >= stall_start && cycle < stall_end)
          return 1'b0;
        return valid || !idle_low;
      end
      RANDOM: begin
        if (cycle >= stall_end && pick(0, 99) < stall_percent) begin
          stall_start = cycle;
          stall_end = cycle + pick(stall_shortest, stall_longest);
          stalls++;
        end
        return cycle >= stall_end;
      end
      TOGGLE:
        return cycle % 2 == stall_delay;
      default:
        return 1'b1;
    endcase
  endfunction

  function automatic void check_writeback();
    string text;
    int position;
    if ($isunknown(wb_valid))
      fail("wb_valid is unknown");
    if (waiting && wb_valid !== 1'b1)
      fail($sformatf("wb_valid fell with beat %h not transferred", waiting_data));
    else if (waiting && wb_data !== waiting_data)
      fail($sformatf("wb_data changed from %h to %h while waiting for wb_ready", waiting_data, wb_data));
    waiting = 1'b0;
    if (wb_valid !== 1'b1)
      return;
    if (wb_ready !== 1'b1) begin
      waiting = 1'b1;
      waiting_data = wb_data;
      return;
    end
    position = int'(beats_out % LANES);
    if (model.waiting_blocks() == 0) begin
      fail($sformatf("beat %h transferred with no block waiting", wb_data));
    end else begin
      void'(model.take_beat(wb_data, text));
      if (text != "")
        fail(text);
    end
    beats_out++;
    beats_checked++;
    if (position == LANES - 1)
      blocks_out++;
  endfunction

  // One sample a cycle, a quarter period after the falling edge
  function automatic void core_sample();
    if (in_reset) begin
      waiting = 1'b0;
      moved = drain_ready === 1'b1;
      cycle++;
      return;
    end
    if ($isunknown(drain_ready))
      fail("drain_ready is unknown");
    if (drain_ready === 1'b1)
      take_in(lane_beat[LANES-1]);
    check_writeback();
    moved = drain_ready === 1'b1;
    cycle++;
  endfunction

  initial begin
    for (int l = 0; l < LANES; l++)
      lane_beat[l] = bubble();
    present();
    forever begin
      @(negedge core_clk);
      if (moved) begin
        for (int l = LANES - 1; l > 0; l--)
          lane_beat[l] = lane_beat[l-1];
        lane_beat[0] = (stream.size() != 0) ? stream.pop_front() : bubble();
      end
      present();
      wb_ready = consumer_ready();
      #(core_period / 4.0);
      core_sample();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Every row and marker taken in, every block out, and a few cycles for the count to settle
  task automatic drain_all(int limit = 20000);
    int waited;
    waited = 0;
    while ((taken < pushed || model.waiting_blocks() != 0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (taken < pushed)
      fail($sformatf("drain stalled with %0d of %0d beats taken in", taken, pushed));
    else if (model.waiting_blocks() != 0)
      fail($sformatf("%0d blocks still waiting after %0d cycles", model.waiting_blocks(), limit));
    wait_cycles(4);
  endtask

  // APB master
  logic [31:0] staging [7];

  initial
    foreach (staging[j])
      staging[j] = 32'h0;

  function automatic logic [11:0] param_address(int word, int sub);
    return 12'h800 + 12'(32 * word + 4 * sub);
  endfunction

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    int waits;
    rdata = 32'h0;
    error = 1'b1;
    waits = 0;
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
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr !== 1'b0;
        break;
      end
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is unknown in an access to %h", address));
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to %h not completed after %0d wait states", address, waits));
        break;
      end
      @(negedge apb_clk);
    end
    @(posedge apb_clk);
    #(APB_PERIOD / 8.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_word(int word, logic [255:0] value);
    logic [31:0] rdata;
    bit error;
    for (int j = 0; j < 7; j++)
      if (staging[j] !== value[32 * j +: 32]) begin
        apb_access(1'b1, param_address(0, j), value[32 * j +: 32], rdata, error);
        if (error)
          fail($sformatf("staging write of sub-word %0d failed", j));
        staging[j] = value[32 * j +: 32];
      end
    model.write_begin(word, value);
    apb_access(1'b1, param_address(word, 7), value[255:224], rdata, error);
    if (error) begin
      fail($sformatf("write of parameter word %0d failed", word));
      model.write_drop();
    end else begin
      model.write_commit();
    end
  endtask

  // relu stays clear, so the same results hold for release 1.0
  task automatic configure_group(int group);
    logic [255:0] bias_word;
    logic [255:0] field_word;
    for (int l = 0; l < LANES; l++) begin
      bias_word[32 * l +: 32] = 32'(pick(-100, 100));
      field_word[32 * l +: 32] = pack_field(pick(1, 3), pick(2, 4), pick(-90, 90), 0);
    end
    write_word(2 * group, bias_word);
    write_word(2 * group + 1, field_word);
  endtask

  // BLOCKS against the last beats seen
  // Each read is compared with the one before, so that a lost count is reported once, in the case that lost it.
  logic [31:0] blocks_read = 32'h0;
  longint blocks_out_read = 0;
  int blocks_checks = 0;

  task automatic check_blocks(string after);
    logic [31:0] value;
    bit error;
    longint seen;
    longint counted;
    apb_access(1'b0, BLOCKS_ADDRESS, 32'h0, value, error);
    blocks_checks++;
    if (error || $isunknown(value)) begin
      fail($sformatf("BLOCKS read after %s returned %h with apb_pslverr %b", after, value, error));
      return;
    end
    seen = blocks_out - blocks_out_read;
    counted = longint'(value - blocks_read);
    if (counted != seen)
      fail($sformatf("BLOCKS went from %0d to %0d after %s, but %0d blocks had their last beat transferred",
                     blocks_read, value, after, seen));
    blocks_read = value;
    blocks_out_read = blocks_out;
  endtask

  task automatic check_status(string after);
    logic [31:0] value;
    bit error;
    apb_access(1'b0, STATUS_ADDRESS, 32'h0, value, error);
    if (error || value !== STATUS_QUIET)
      fail($sformatf("STATUS reads %h with apb_pslverr %b after %s, expected %h", value, error, after, STATUS_QUIET));
  endtask

  // Power-up
  task automatic start();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(4.2 * APB_PERIOD);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    #(core_period / 8.0);
    core_rst_n = 1'b1;
    in_reset = 1'b0;
    wait_cycles(16);
  endtask

  // Core reset with the drain quiet, which clears BLOCKS
  task automatic core_reset(int cycles);
    @(negedge core_clk);
    #(core_period / 8.0);
    core_rst_n = 1'b0;
    in_reset = 1'b1;
    model.reset_core();
    repeat (cycles) @(negedge core_clk);
    #(core_period / 8.0);
    core_rst_n = 1'b1;
    in_reset = 1'b0;
    beats_out = 0;
    blocks_out = 0;
    blocks_read = 32'h0;
    blocks_out_read = 0;
    wait_cycles(8);
  endtask

  function automatic string cycles_text(int count);
    string text;
    text = $sformatf("%0d cycle", count);
    if (count != 1)
      text = {text, "s"};
    return text;
  endfunction

  // Stalls placed on every beat of a block
  // Each case sends a full block and then one of 1 to 8 rows, whose beats follow the first block's
  // without a gap. The stall is triggered on both blocks.
  task automatic run_skid();
    int lengths [5] = '{1, 2, 3, 5, 9};
    int partial;
    int cases;
    string name;
    cases = 0;
    reset_consumer(TRIGGERED);
    for (int low_ahead = 0; low_ahead < 2; low_ahead++)
      foreach (lengths[i])
        for (int beat = 0; beat < LANES; beat++)
          for (int delay = 0; delay < 2; delay++) begin
            idle_low = low_ahead;
            stall_beat = beat;
            stall_delay = delay;
            stall_length = lengths[i];
            partial = 1 + cases % BLOCK_ROWS;
            push_block(BLOCK_ROWS, GROUP_FULL);
            push_block(partial, GROUP_PARTIAL);
            drain_all();
            name = $sformatf("a full block and one of %0d rows, wb_ready low for %s from %s after beat %0d was first offered",
                             partial, cycles_text(stall_length), cycles_text(stall_delay), stall_beat);
            if (idle_low)
              name = {name, " and while wb_valid was low"};
            check_blocks(name);
            cases++;
          end
    $display("test=skid: %0d cases, %0d stalls", cases, stalls);
  endtask

  // Random and regular wb_ready patterns
  task automatic run_stalls();
    int blocks;
    int rows;
    string pattern;
    for (int round = 0; round < 40; round++) begin
      blocks = pick(1, 3);
      case (round % 5)
        0: begin
          reset_consumer(RANDOM);
          stall_percent = 40;
          stall_shortest = 1;
          stall_longest = 1;
          pattern = "single-cycle drops of";
        end
        1: begin
          reset_consumer(RANDOM);
          stall_percent = 25;
          stall_shortest = 2;
          stall_longest = 4;
          pattern = "two to four cycle drops of";
        end
        2: begin
          reset_consumer(TOGGLE);
          stall_delay = round % 2;
          pattern = "alternating";
        end
        // Long enough to empty the credit pool
        3: begin
          reset_consumer(RANDOM);
          stall_percent = 6;
          stall_shortest = 10;
          stall_longest = 40;
          blocks = 5;
          pattern = "long drops of";
        end
        default: begin
          reset_consumer(RANDOM);
          stall_percent = 50;
          stall_shortest = 1;
          stall_longest = 2;
          pattern = "half-time";
        end
      endcase
      for (int b = 0; b < blocks; b++) begin
        rows = (pick(0, 1) == 1) ? BLOCK_ROWS : pick(1, BLOCK_ROWS - 1);
        push_block(rows, (b % 2 == 0) ? GROUP_FULL : GROUP_PARTIAL, 15);
      end
      drain_all();
      check_blocks($sformatf("round %0d, %0d blocks with %s wb_ready", round, blocks, pattern));
    end
    reset_consumer(STEADY);
    check_status("the last round");

    // Core reset clears the count
    core_reset(4);
    check_blocks("a core reset");
    push_block(BLOCK_ROWS, GROUP_FULL);
    push_block(3, GROUP_PARTIAL);
    drain_all();
    check_blocks("two blocks after a core reset");
    $display("test=stalls: %0d stalls", stalls);
  endtask

  // Main
  initial begin
    string text;
    void'($value$plusargs("test=%s", test_name));
    text = self_test();
    if (text != "")
      fail({"reference model:", text});
    start();
    configure_group(GROUP_FULL);
    configure_group(GROUP_PARTIAL);
    check_blocks("power-up");
    case (test_name)
      "skid":   run_skid();
      "stalls": run_stalls();
      default:  fail({"unknown test ", test_name});
    endcase
    $display("test=%s: %0d rows taken in, %0d blocks closed, %0d beats checked, %0d BLOCKS reads, %0d core cycles",
             test_name, rows_taken, model.blocks_closed, beats_checked, blocks_checks, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
      $error("test=%s failed", test_name);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000.0);
    fail("watchdog: the run did not finish in 200 us");
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
