`timescale 1ns/1ps
// Testbench of the relu bit of release 1.1 and of the group switches around release 1.5's clock gates,
// driven and checked at the ports of the slice
module drq_relu_cases_tb;
  import drq_model::*;

  localparam int SCAN_CHAINS = 9;
  localparam real APB_PERIOD = 10.0;
  localparam longint RESET_EFFECT_EDGES = 3;
  localparam longint READY_AFTER_RESET = 4;
  localparam int MAX_ERRORS = 10;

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
  string test_name = "arithmetic";
  real core_period = 0.9375;

  // Pseudo-random numbers
  bit [63:0] rng = 64'h5DEE_CE66_D1CE_4E5B;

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
  int wb_ready_percent = 100;
  longint pushed = 0;
  longint taken = 0;
  longint rows_taken = 0;
  longint beats_checked = 0;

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

  function automatic void push_row(logic [7:0] row, int group, logic [32*LANES-1:0] data, bit first = 1'b1,
                                   bit last = 1'b1);
    beat_t beat;
    beat = bubble();
    beat.valid = 1'b1;
    beat.last = last;
    beat.first = first;
    beat.row = row;
    beat.group = 5'(group);
    beat.data = data;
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

  // Reset state
  bit core_pin_low = 1'b1;
  longint fall_cycle = 0;
  longint rise_cycle = -100;

  // A run can wait for the first last-split row of a group to be taken in
  int watch_group = -1;
  int watch_count = 0;

  function automatic void take_in(beat_t beat);
    string text;
    taken += beat.valid || beat.last;
    if (beat.valid) begin
      void'(model.take_row(cycle, beat.row, beat.group, beat.first, beat.last, beat.data, 1'b0, text));
      if (text != "")
        fail(text);
      rows_taken++;
      if (beat.last && int'(beat.group) == watch_group) begin
        watch_group = -1;
        watch_count++;
      end
    end else if (beat.last) begin
      void'(model.take_marker(cycle));
    end
  endfunction

  function automatic void check_writeback();
    string text;
    if ($isunknown(wb_valid))
      fail("wb_valid is unknown");
    if (wb_valid === 1'b1 && wb_ready === 1'b1) begin
      if (model.waiting_blocks() == 0) begin
        fail($sformatf("beat %h transferred with no block waiting", wb_data));
      end else begin
        void'(model.take_beat(wb_data, text));
        if (text != "")
          fail(text);
        beats_checked++;
      end
    end
  endfunction

  // One sample a cycle, a quarter period after the falling edge
  function automatic void core_sample();
    bit ready;
    if (core_pin_low) begin
      if (cycle >= fall_cycle + RESET_EFFECT_EDGES) begin
        if (drain_ready !== 1'b0)
          fail("drain_ready is not low while the core is in reset");
        if (wb_valid !== 1'b0)
          fail("wb_valid is not low while the core is in reset");
      end
      moved = drain_ready === 1'b1;
      cycle++;
      return;
    end

    if ($isunknown(drain_ready))
      fail("drain_ready is unknown");
    if (cycle == rise_cycle + READY_AFTER_RESET && drain_ready !== 1'b1)
      fail($sformatf("drain_ready still low %0d cycles after core_rst_n rose", READY_AFTER_RESET));
    ready = drain_ready === 1'b1;
    if (ready)
      take_in(lane_beat[LANES-1]);
    check_writeback();
    moved = ready;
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
      if (wb_ready_percent >= 100)
        wb_ready = 1'b1;
      else
        wb_ready = (random32() % 100) < wb_ready_percent;
      #(core_period / 4.0);
      core_sample();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Every row and marker taken in, and every block out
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
  endtask

  // APB master
  logic [31:0] staging [7];

  initial
    foreach (staging[j])
      staging[j] = 32'h0;

  function automatic logic [11:0] param_address(int word, int sub);
    return 12'h800 + 12'(32 * word + 4 * sub);
  endfunction

  // An access is abandoned when apb_rst_n falls during it
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, output bit aborted);
    int waits;
    rdata = 32'h0;
    error = 1'b0;
    aborted = 1'b0;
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
      if (apb_rst_n !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is unknown in an access to %h", address));
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to %h not completed after %0d wait states", address, waits));
        aborted = 1'b1;
        break;
      end
      @(negedge apb_clk);
    end
    if (!aborted) begin
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge apb_clk);
      #(APB_PERIOD / 8.0);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic stage(int sub, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_access(1'b1, param_address(0, sub), value, rdata, error, aborted);
    if (error || aborted)
      fail($sformatf("staging write of sub-word %0d did not complete", sub));
    else
      staging[sub] = value;
  endtask

  task automatic write_word(int word, logic [255:0] value);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    for (int j = 0; j < 7; j++)
      if (staging[j] !== value[32 * j +: 32])
        stage(j, value[32 * j +: 32]);
    model.write_begin(word, value);
    apb_access(1'b1, param_address(word, 7), value[255:224], rdata, error, aborted);
    if (error || aborted) begin
      fail($sformatf("write of parameter word %0d did not complete", word));
      model.write_drop();
    end else begin
      model.write_commit();
    end
  endtask

  function automatic logic [31:0] read_expected(int word, int sub);
    logic [255:0] value;
    value = model.word_value(word);
    return value[32 * sub +: 32];
  endfunction

  // A whole word read back, which also settles a write that a reset left open
  task automatic check_word(int word);
    logic [255:0] value;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    string text;
    for (int j = 0; j < 8; j++) begin
      apb_access(1'b0, param_address(word, j), 32'h0, rdata, error, aborted);
      if (error || aborted) begin
        fail($sformatf("read of parameter word %0d sub-word %0d did not complete", word, j));
        return;
      end
      value[32 * j +: 32] = rdata;
    end
    text = model.write_settle(word, value);
    if (text != "")
      fail(text);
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
    core_pin_low = 1'b0;
    rise_cycle = cycle;
    wait_cycles(16);
  endtask

  // Core reset alone. The lanes are refilled with bubbles, because a row cut by the reset is dropped.
  task automatic core_reset(int cycles);
    @(negedge core_clk);
    #(core_period / 8.0);
    core_rst_n = 1'b0;
    core_pin_low = 1'b1;
    fall_cycle = cycle;
    model.reset_core();
    stream.delete();
    for (int l = 0; l < LANES; l++)
      lane_beat[l] = bubble();
    present();
    taken = pushed;
    watch_group = -1;
    repeat (cycles) @(negedge core_clk);
    #(core_period / 8.0);
    core_rst_n = 1'b1;
    core_pin_low = 1'b0;
    rise_cycle = cycle;
  endtask

  // Parameter sets

  function automatic logic [32*LANES-1:0] random_sums(int span);
    logic [32*LANES-1:0] value;
    for (int l = 0; l < LANES; l++)
      value[32 * l +: 32] = 32'(pick(-span, span));
    return value;
  endfunction

  // Two groups alike but for relu: set in every lane of the first, clear in the second. Zero points
  // stay away from -128, where relu changes nothing.
  task automatic configure_pair(int set_group, int clear_group);
    logic [255:0] bias_word;
    logic [255:0] set_word;
    logic [255:0] clear_word;
    int zero_point;
    for (int l = 0; l < LANES; l++) begin
      zero_point = pick(-90, 90);
      bias_word[32 * l +: 32] = 32'(pick(-100, 100));
      set_word[32 * l +: 32] = pack_field(3, 4, zero_point, 1);
      clear_word[32 * l +: 32] = pack_field(3, 4, zero_point, 0);
    end
    write_word(2 * set_group, bias_word);
    write_word(2 * set_group + 1, set_word);
    write_word(2 * clear_group, bias_word);
    write_word(2 * clear_group + 1, clear_word);
  endtask

  // relu in alternate lanes, with a scale and shift of its own
  task automatic configure_mixed(int group, int parity);
    logic [255:0] bias_word;
    logic [255:0] field_word;
    for (int l = 0; l < LANES; l++) begin
      bias_word[32 * l +: 32] = 32'(pick(-60, 60));
      field_word[32 * l +: 32] = pack_field(pick(1, 2), pick(2, 3), pick(-90, 90), int'((l % 2) == parity));
    end
    write_word(2 * group, bias_word);
    write_word(2 * group + 1, field_word);
  endtask

  function automatic logic [255:0] flip_relu(logic [255:0] value);
    for (int l = 0; l < LANES; l++)
      value[32 * l + 29] = ~value[32 * l + 29];
    return value;
  endfunction

  // Arithmetic corners

  typedef struct {
    int acc;
    int bias;
    int scale;
    int shift;
    int zero_point;
    int high_bits;
    int result_clear;
    int result_set;
  } corner_t;

  // Three sets of eight lanes: results around zero, the 11-bit clamp and the ignored bits 31 and 30.
  // The columns are acc, bias, scale, shift, zero point, bits 31 and 30, and y with relu clear and set.
  // Around zero, p / 2^shift is -0.5, -0.25, -0.75, -1.5 and -2.5, then -0.5 and just below it at a
  // shift of 31, and a zero scale. At the clamp, q is 512 (from 511.5), 511, a large value that rounds
  // up, -512, -513 and a large negative value, then -1 with a zero point of 127 and -300 with -128.
  function automatic corner_t corner(int set, int lane);
    corner_t c;
    int table_zero [8][8] = '{
      '{-1, 0, 1, 1, 5, 0, 5, 5},
      '{-1, 0, 1, 2, 5, 0, 5, 5},
      '{-3, 0, 1, 2, 5, 0, 4, 5},
      '{-3, 0, 1, 1, 5, 0, 3, 5},
      '{-5, 0, 1, 1, 5, 0, 3, 5},
      '{-1073741824, 0, 1, 31, -7, 0, -7, -7},
      '{-1073741825, 0, 1, 31, -7, 0, -8, -7},
      '{-1000, 0, 0, 3, 9, 0, 9, 9}
    };
    int table_clamp [8][8] = '{
      '{1023, 0, 1, 1, -100, 0, 127, 127},
      '{511, 0, 1, 0, -100, 0, 127, 127},
      '{32'sh7FFF_FFFF, 32'sh7FFF_FFFE, 65535, 1, -100, 0, 127, 127},
      '{-512, 0, 1, 0, 100, 0, -128, 100},
      '{-513, 0, 1, 0, 100, 0, -128, 100},
      '{32'sh8000_0000, 32'sh8000_0001, 65535, 1, 127, 0, -128, 127},
      '{-1, 0, 1, 0, 127, 0, 126, 127},
      '{-300, 0, 1, 0, -128, 0, -128, -128}
    };
    int table_bits [8][8] = '{
      '{-20, 0, 1, 0, 30, 0, 10, 30},
      '{-20, 0, 1, 0, 30, 1, 10, 30},
      '{-20, 0, 1, 0, 30, 2, 10, 30},
      '{-20, 0, 1, 0, 30, 3, 10, 30},
      '{20, 0, 1, 0, 30, 1, 50, 50},
      '{20, 0, 1, 0, 30, 2, 50, 50},
      '{20, 0, 1, 0, 30, 3, 50, 50},
      '{0, 0, 1, 0, -50, 3, -50, -50}
    };
    int entry [8];
    case (set)
      0: entry = table_zero[lane];
      1: entry = table_clamp[lane];
      default: entry = table_bits[lane];
    endcase
    c.acc = entry[0];
    c.bias = entry[1];
    c.scale = entry[2];
    c.shift = entry[3];
    c.zero_point = entry[4];
    c.high_bits = entry[5];
    c.result_clear = entry[6];
    c.result_set = entry[7];
    return c;
  endfunction

  function automatic logic [31:0] corner_field(corner_t c, bit relu);
    return pack_field(c.scale, c.shift, c.zero_point, 2 * c.high_bits + int'(relu));
  endfunction

  // Groups 2s (relu clear) and 2s + 1 (relu set) hold corner set s
  task automatic run_arithmetic();
    corner_t c;
    logic [255:0] bias_word;
    logic [255:0] field_word [2];
    logic [32*LANES-1:0] sums [3];
    logic [7:0] got;

    // Hand results against the reference model
    for (int s = 0; s < 3; s++)
      for (int l = 0; l < LANES; l++) begin
        c = corner(s, l);
        got = requantize(c.acc, c.bias, corner_field(c, 1'b0));
        if (got !== c.result_clear[7:0])
          fail($sformatf("reference model: corner %0d.%0d with relu clear gives %0d, not %0d", s, l, $signed(got),
                         c.result_clear));
        got = requantize(c.acc, c.bias, corner_field(c, 1'b1));
        if (got !== c.result_set[7:0])
          fail($sformatf("reference model: corner %0d.%0d with relu set gives %0d, not %0d", s, l, $signed(got),
                         c.result_set));
      end

    for (int s = 0; s < 3; s++) begin
      for (int l = 0; l < LANES; l++) begin
        c = corner(s, l);
        bias_word[32 * l +: 32] = c.bias;
        field_word[0][32 * l +: 32] = corner_field(c, 1'b0);
        field_word[1][32 * l +: 32] = corner_field(c, 1'b1);
        sums[s][32 * l +: 32] = c.acc;
      end
      for (int r = 0; r < 2; r++) begin
        write_word(4 * s + 2 * r, bias_word);
        write_word(4 * s + 2 * r + 1, field_word[r]);
      end
    end

    // Read-back keeps bits 31 to 29 of every lane
    for (int g = 0; g < 6; g++) begin
      check_word(2 * g);
      check_word(2 * g + 1);
    end

    // Each group for two rows, then a new group on every row
    for (int g = 0; g < 6; g++)
      for (int r = 0; r < 2; r++)
        push_row(8'(2 * g + r), g, sums[g / 2]);
    for (int r = 0; r < 24; r++)
      push_row(8'(16 + r), r % 6, sums[(r % 6) / 2]);
    push_marker();
    drain_all();

    // Split sums that reach the corners on their last split
    for (int g = 0; g < 6; g++) begin
      logic [32*LANES-1:0] part;
      part = random_sums(1 << 20);
      push_row(8'(128 + g), 5 - g, part, 1'b1, 1'b0);
      for (int l = 0; l < LANES; l++)
        part[32 * l +: 32] = sums[g / 2][32 * l +: 32] - part[32 * l +: 32];
      push_row(8'(128 + g), g, part, 1'b0, 1'b1);
    end
    push_marker();
    drain_all();

    // Wide sums in the same groups
    for (int r = 0; r < 48; r++) begin
      logic [32*LANES-1:0] data;
      for (int l = 0; l < LANES; l++)
        data[32 * l +: 32] = (r % 3 == 0) ? random32() : 32'(pick(-1100, 1100));
      push_row(8'(r), (r / 2) % 6, data);
    end
    push_marker();
    drain_all();
  endtask

  // Group switches
  localparam int GROUP_SET = 8;
  localparam int GROUP_CLEAR = 9;
  localparam int GROUP_ODD = 10;
  localparam int GROUP_EVEN = 11;

  bit background = 1'b0;
  int background_groups [$];
  int background_run = 0;

  // Background traffic in runs of one group, two to five rows each, kept a few beats ahead
  initial
    forever begin
      wait (background);
      if (stream.size() < 6) begin
        int group;
        group = background_groups[pick(0, background_groups.size() - 1)];
        background_run = pick(2, 5);
        repeat (background_run)
          push_row(8'(pick(0, 127)), group, random_sums(300));
      end
      @(negedge core_clk);
    end

  task automatic run_switch();
    int groups [4] = '{GROUP_SET, GROUP_CLEAR, GROUP_ODD, GROUP_EVEN};
    int group;
    int previous;
    int open_rows [$];
    logic [255:0] value;
    longint rows_before;

    configure_pair(GROUP_SET, GROUP_CLEAR);
    configure_mixed(GROUP_ODD, 1);
    configure_mixed(GROUP_EVEN, 0);

    // One row of a group, then the other group 1 to 7 beats later and for six rows
    for (int apart = 1; apart <= 7; apart++)
      for (int order = 0; order < 2; order++) begin
        push_row(8'(pick(0, 127)), groups[order], random_sums(300));
        push_bubbles(apart - 1);
        for (int r = 0; r < 6; r++)
          push_row(8'(pick(0, 127)), groups[1 - order], random_sums(300));
        push_bubbles(pick(0, 3));
      end
    push_marker();
    drain_all();

    // The same with first splits between, which name the coming group and must fetch nothing
    for (int apart = 2; apart <= 5; apart++)
      for (int order = 0; order < 2; order++) begin
        push_row(8'(pick(0, 127)), groups[order], random_sums(300));
        for (int r = 1; r < apart; r++) begin
          open_rows.push_back(128 + open_rows.size());
          push_row(8'(open_rows[$]), groups[1 - order], random_sums(150), 1'b1, 1'b0);
        end
        for (int r = 0; r < 5; r++)
          push_row(8'(pick(0, 127)), groups[1 - order], random_sums(300));
      end
    while (open_rows.size() != 0)
      push_row(8'(open_rows.pop_front()), groups[pick(0, 3)], random_sums(150), 1'b0, 1'b1);
    push_marker();
    drain_all();

    // Irregular runs of all four groups, with bubbles and a consumer that stops the drain at times
    wb_ready_percent = 60;
    previous = GROUP_SET;
    for (int r = 0; r < 400; r++) begin
      if (pick(0, 99) < 45) begin
        group = groups[pick(0, 3)];
        previous = group;
      end
      push_row(8'(pick(0, 127)), previous, random_sums(300));
      if (pick(0, 99) < 12)
        push_bubbles(pick(1, 4));
    end
    push_marker();
    drain_all();
    wb_ready_percent = 100;

    // Single rows with the requantizer idle between them
    for (int r = 0; r < 12; r++) begin
      push_row(8'(r), groups[r % 2], random_sums(300));
      push_marker();
      push_bubbles(30);
    end
    drain_all();

    // relu of the held group rewritten while its rows stream in
    background_groups = '{GROUP_SET};
    background = 1'b1;
    wait_cycles(40);
    for (int k = 0; k < 4; k++) begin
      value = flip_relu(model.word_value(2 * GROUP_SET + 1));
      write_word(2 * GROUP_SET + 1, value);
      rows_before = rows_taken;
      wait_cycles(60);
      if (rows_taken - rows_before < 40)
        fail($sformatf("only %0d rows after a rewrite of the held group", rows_taken - rows_before));
    end

    // and of the other group of a pair in use
    background_groups = '{GROUP_SET, GROUP_CLEAR};
    for (int k = 0; k < 4; k++) begin
      value = flip_relu(model.word_value(2 * GROUP_CLEAR + 1));
      write_word(2 * GROUP_CLEAR + 1, value);
      wait_cycles(60);
    end
    background = 1'b0;
    wait_cycles(10);
    push_marker();
    drain_all();
  endtask

  // Each reset alone
  localparam int RESET_SET = 12;
  localparam int RESET_CLEAR = 13;
  localparam int RESET_OTHER = 14;

  task automatic run_resets();
    int groups [2] = '{RESET_SET, RESET_CLEAR};
    int watched;
    int word;
    int carried;
    int dropped;
    logic [255:0] value;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit done;
    bit committing;

    configure_pair(RESET_SET, RESET_CLEAR);
    configure_mixed(RESET_OTHER, 0);

    // Core reset at every distance from the fetch of a group that differs from the held one only in
    // relu. The first rows after the reset are of the group that was being fetched.
    for (int trial = 0; trial < 20; trial++) begin
      int from;
      int to;
      from = groups[trial % 2];
      to = groups[1 - trial % 2];
      for (int r = 0; r < 6; r++)
        push_row(8'(r), from, random_sums(300));
      watched = watch_count;
      watch_group = to;
      for (int r = 0; r < 16; r++)
        push_row(8'(8 + r), to, random_sums(300));
      wait (watch_count > watched);
      wait_cycles(trial / 2);
      core_reset(2 + trial % 3);
      for (int r = 0; r < 6; r++)
        push_row(8'(32 + r), to, random_sums(300));
      for (int r = 0; r < 6; r++)
        push_row(8'(40 + r), from, random_sums(300));
      push_marker();
      if (trial % 4 == 0) begin
        #(APB_PERIOD);
        apb_access(1'b0, param_address(2 * to + 1, trial % 8), 32'h0, rdata, error, aborted);
        if (error || aborted || rdata !== read_expected(2 * to + 1, trial % 8))
          fail($sformatf("read of word %0d after a core reset gave %h with apb_pslverr %b, expected %h", 2 * to + 1,
                         rdata, error, read_expected(2 * to + 1, trial % 8)));
      end
      drain_all();
    end

    // APB reset at many phases of a write that changes only relu, with the drain running. The word
    // is read back at once, whole old or whole new, and its group's rows then follow what was read.
    // Every other write follows a STATUS read, so that its request waits for that read's acknowledge
    // to fall and the reset can still drop it.
    background_groups = '{RESET_SET, RESET_CLEAR};
    background = 1'b1;
    carried = 0;
    dropped = 0;
    for (int trial = 0; trial < 24; trial++) begin
      word = (trial % 3 == 2) ? 2 * RESET_SET + 1 : 2 * RESET_OTHER + 1;
      value = flip_relu(model.word_value(word));
      for (int j = 0; j < 7; j++)
        if (staging[j] !== value[32 * j +: 32])
          stage(j, value[32 * j +: 32]);
      model.write_begin(word, value);
      done = 1'b0;
      committing = 1'b0;
      fork
        begin
          if (trial % 2 == 1) begin
            apb_access(1'b0, 12'h004, 32'h0, rdata, error, aborted);
            if (error || aborted)
              fail("STATUS read ahead of a parameter write did not complete");
          end
          committing = 1'b1;
          apb_access(1'b1, param_address(word, 7), value[255:224], rdata, error, aborted);
          done = !aborted && !error;
        end
        begin
          wait (committing);
          #(2.9 * (trial / 2) + 0.4);
          apb_rst_n = 1'b0;
          #(((trial % 4) < 2 ? 2.05 : 3.1) * APB_PERIOD);
          apb_rst_n = 1'b1;
        end
      join
      foreach (staging[j])
        staging[j] = 32'h0;
      if (done)
        model.write_commit();
      check_word(word);
      if (model.word_value(word) === value)
        carried++;
      else
        dropped++;
      for (int r = 0; r < 4; r++)
        push_row(8'(64 + r), word / 2, random_sums(300));
      wait_cycles(30);
    end
    background = 1'b0;
    wait_cycles(10);
    push_marker();
    drain_all();
    $display("relu writes cut by an APB reset: %0d carried out, %0d dropped", carried, dropped);
    if (carried == 0 || dropped == 0)
      fail("the APB resets did not reach both outcomes of a pending write");
  endtask

  // Zero points of the two groups lie on opposite sides of zero in every lane, and scale and shift
  // differ too, so that no row gives the same byte with the other group's fields.
  task automatic configure_apart(int low_group, int high_group);
    logic [255:0] bias_word;
    logic [255:0] low_word;
    logic [255:0] high_word;
    int shift;
    for (int l = 0; l < LANES; l++) begin
      shift = pick(1, 2);
      bias_word[32 * l +: 32] = 32'(pick(-20, 20));
      low_word[32 * l +: 32] = pack_field(pick(1, 2), shift, pick(-60, -30), 0);
      high_word[32 * l +: 32] = pack_field(pick(3, 4), shift + 1, pick(30, 60), 0);
    end
    write_word(2 * low_group, bias_word);
    write_word(2 * low_group + 1, low_word);
    write_word(2 * high_group, bias_word);
    write_word(2 * high_group + 1, high_word);
  endtask

  // Group switches around the parameter-set gates of release 1.5
  localparam int GROUP_LOW = 3;
  localparam int GROUP_HIGH = 4;

  // Rows of one group and then of the other with no beat between. Only the first row of a run
  // fetches, so the last row of the old group is one stage ahead of the switching row and still at S4
  // on its s2_switch edge.
  task automatic push_switch(int from, int to, int from_rows, int to_rows);
    for (int r = 0; r < from_rows; r++)
      push_row(8'(pick(0, 127)), from, random_sums(60));
    for (int r = 0; r < to_rows; r++)
      push_row(8'(pick(0, 127)), to, random_sums(60));
  endtask

  task automatic run_fields();
    int groups [2] = '{GROUP_LOW, GROUP_HIGH};
    int watched;
    logic [255:0] value;

    configure_apart(GROUP_LOW, GROUP_HIGH);

    // Back-to-back switches in both directions, with runs of two to five rows
    for (int trial = 0; trial < 40; trial++)
      push_switch(groups[trial % 2], groups[1 - trial % 2], pick(2, 5), pick(2, 5));
    push_marker();
    drain_all();

    // The same with a consumer that stops the drain at times
    wb_ready_percent = 50;
    for (int trial = 0; trial < 40; trial++)
      push_switch(groups[trial % 2], groups[1 - trial % 2], pick(2, 5), pick(2, 5));
    push_marker();
    drain_all();
    wb_ready_percent = 100;

    // Core reset at every distance from a fetch, which can leave the next set loaded and the active set
    // not. Back-to-back switches follow at once.
    for (int trial = 0; trial < 16; trial++) begin
      for (int r = 0; r < 4; r++)
        push_row(8'(r), groups[trial % 2], random_sums(60));
      watched = watch_count;
      watch_group = groups[1 - trial % 2];
      for (int r = 0; r < 8; r++)
        push_row(8'(8 + r), groups[1 - trial % 2], random_sums(60));
      wait (watch_count > watched);
      wait_cycles(trial / 2);
      core_reset(2 + trial % 3);
      for (int k = 0; k < 3; k++)
        push_switch(groups[(trial + k) % 2], groups[1 - (trial + k) % 2], 2, 2);
      push_marker();
      drain_all();
    end

    // Field word of the held group rewritten, so that its next run fetches again right behind the
    // other group's last row
    for (int trial = 0; trial < 8; trial++) begin
      push_switch(groups[trial % 2], groups[1 - trial % 2], 3, 3);
      push_marker();
      drain_all();
      value = model.word_value(2 * groups[1 - trial % 2] + 1);
      for (int l = 0; l < LANES; l++)
        value[32 * l + 21 +: 8] = value[32 * l + 21 +: 8] ^ 8'h0c;
      write_word(2 * groups[1 - trial % 2] + 1, value);
      push_switch(groups[1 - trial % 2], groups[trial % 2], 3, 3);
      push_switch(groups[trial % 2], groups[1 - trial % 2], 3, 3);
      push_marker();
      drain_all();
    end
  endtask

  // Main
  initial begin
    string text;
    void'($value$plusargs("test=%s", test_name));
    text = self_test();
    if (text != "")
      fail({"reference model:", text});
    start();
    case (test_name)
      "arithmetic": run_arithmetic();
      "switch":     run_switch();
      "resets":     run_resets();
      "fields":     run_fields();
      default:      fail({"unknown test ", test_name});
    endcase
    $display("test=%s: %0d rows taken in, %0d blocks closed, %0d beats checked, %0d core cycles", test_name,
             rows_taken, model.blocks_closed, beats_checked, cycle);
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
