// Release 1.4's RTL run in lockstep beside release 1.5's drq, bound into it

// Registers of the same name in both copies, at the top, in a lane and in a pair
`define LOCKSTEP_SAME(path, gated) \
  compare(`"path`", $bits(drq.path), drq.path, u_r14.path, gated, !counted, apb_side)
`define LOCKSTEP_LANE(path, gated) \
  compare({scope, `"path`"}, $bits(drq.g_lane[lane].u_lane.path), drq.g_lane[lane].u_lane.path, \
          u_r14.g_lane[lane].u_lane.path, gated, !counted, apb_side)
`define LOCKSTEP_PAIR(path, gated) \
  compare({scope, `"path`"}, $bits(drq.g_pair[pair].u_pair.path), drq.g_pair[pair].u_pair.path, \
          u_r14.g_pair[pair].u_pair.path, gated, !counted, apb_side)

module drq_lockstep #(
  parameter int LANES       = 8,
  parameter int SCAN_CHAINS = 9
) (
  input logic                   core_clk,
  input logic                   apb_clk,
  input logic                   core_rst_n,
  input logic                   apb_rst_n,
  input logic                   scan_en,
  input logic                   scan_mode,
  input logic [SCAN_CHAINS-1:0] scan_in,
  input logic [SCAN_CHAINS-1:0] scan_out,
  input logic [32*LANES-1:0]    drain_data,
  input logic [7:0]             drain_row,
  input logic [4:0]             drain_group,
  input logic                   drain_first,
  input logic                   drain_last,
  input logic                   drain_valid,
  input logic                   drain_ready,
  input logic [63:0]            wb_data,
  input logic                   wb_valid,
  input logic                   wb_ready,
  input logic                   apb_psel,
  input logic                   apb_penable,
  input logic                   apb_pwrite,
  input logic [11:0]            apb_paddr,
  input logic [31:0]            apb_pwdata,
  input logic [31:0]            apb_prdata,
  input logic                   apb_pready,
  input logic                   apb_pslverr
);

  localparam int PAIRS = LANES / 2;
  localparam int SHOWN_MISMATCHES = 10;
  localparam int GATED_REGISTERS = 4492;

  // Release 1.4
  logic [SCAN_CHAINS-1:0] reference_scan_out;
  logic                   reference_drain_ready;
  logic [63:0]            reference_wb_data;
  logic                   reference_wb_valid;
  logic [31:0]            reference_apb_prdata;
  logic                   reference_apb_pready;
  logic                   reference_apb_pslverr;

  drq_r14 #(
    .LANES      (LANES),
    .SCAN_CHAINS(SCAN_CHAINS)
  ) u_r14 (
    .core_clk   (core_clk),
    .apb_clk    (apb_clk),
    .core_rst_n (core_rst_n),
    .apb_rst_n  (apb_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (reference_scan_out),
    .drain_data (drain_data),
    .drain_row  (drain_row),
    .drain_group(drain_group),
    .drain_first(drain_first),
    .drain_last (drain_last),
    .drain_valid(drain_valid),
    .drain_ready(reference_drain_ready),
    .wb_data    (reference_wb_data),
    .wb_valid   (reference_wb_valid),
    .wb_ready   (wb_ready),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (reference_apb_prdata),
    .apb_pready (reference_apb_pready),
    .apb_pslverr(reference_apb_pslverr)
  );

  // Edges
  // Registers are compared at the falling edge after each rising edge. Release 1.5's gated registers
  // load a few delta cycles after release 1.4's, on the gate's output, so a compare in the rising
  // edge's own time step would race them.
  longint  core_rises = 0;
  longint  apb_rises = 0;
  longint  core_edges = 0;
  longint  apb_edges = 0;
  realtime core_rise_time;
  realtime apb_rise_time;

  always @(posedge core_clk) begin
    core_rises++;
    core_rise_time = $realtime;
  end

  always @(posedge apb_clk) begin
    apb_rises++;
    apb_rise_time = $realtime;
  end

  // Compare
  longint registers = 0;
  longint gated_registers = 0;
  longint mismatches = 0;
  longint mismatched_bits = 0;

  function automatic void compare(string name, int width, logic [255:0] patched, logic [255:0] reference,
                                  bit gated, bit count, bit apb_side);
    if (count) begin
      registers += width;
      if (gated)
        gated_registers += width;
    end
    if (patched !== reference) begin
      mismatches++;
      mismatched_bits += $countones(patched ^ reference) + $countbits(patched ^ reference, 1'bx, 1'bz);
      if (mismatches <= SHOWN_MISMATCHES)
        $error("LOCKSTEP MISMATCH: %s is %0h in release 1.5 and %0h in release 1.4, after the %s edge at %0.3f ns (edge %0d)",
               name, patched, reference, apb_side ? "apb_clk" : "core_clk",
               apb_side ? apb_rise_time : core_rise_time, apb_side ? apb_rises : core_rises);
    end
  endfunction

  // Top level, writeback, control and the APB crossing on core_clk
  bit core_counted = 0;

  always @(negedge core_clk) begin
    automatic bit counted = core_counted;
    automatic bit apb_side = 1'b0;
    if (core_rises > 0) begin
      core_edges++;

      // Ports
      compare("scan_out", SCAN_CHAINS, scan_out, reference_scan_out, 1'b0, !counted, apb_side);
      compare("drain_ready", 1, drain_ready, reference_drain_ready, 1'b0, !counted, apb_side);
      compare("wb_data", 64, wb_data, reference_wb_data, 1'b0, !counted, apb_side);
      compare("wb_valid", 1, wb_valid, reference_wb_valid, 1'b0, !counted, apb_side);

      // Resets
      `LOCKSTEP_SAME(u_core_reset_sync.meta, 1'b0);
      `LOCKSTEP_SAME(u_core_reset_sync.sampled, 1'b0);
      `LOCKSTEP_SAME(u_responder_reset_sync.meta, 1'b0);
      `LOCKSTEP_SAME(u_responder_reset_sync.sampled, 1'b0);

      // Responder
      `LOCKSTEP_SAME(u_responder.u_req_sync.meta, 1'b0);
      `LOCKSTEP_SAME(u_responder.u_req_sync.q, 1'b0);
      `LOCKSTEP_SAME(u_responder.busy, 1'b0);
      `LOCKSTEP_SAME(u_responder.waiting, 1'b0);
      `LOCKSTEP_SAME(u_responder.cmd_valid, 1'b0);
      `LOCKSTEP_SAME(u_responder.ack, 1'b0);
      `LOCKSTEP_SAME(u_responder.ack_error, 1'b0);
      `LOCKSTEP_SAME(u_responder.ack_rdata, 1'b1);
      `LOCKSTEP_SAME(u_responder.cmd_write, 1'b1);
      `LOCKSTEP_SAME(u_responder.cmd_addr, 1'b1);

      // Sequencer
      `LOCKSTEP_SAME(u_sequencer.drain_ready, 1'b0);
      `LOCKSTEP_SAME(u_sequencer.drain_ready_copy, 1'b0);
      for (int i = 0; i < LANES - 1; i++) begin
        compare($sformatf("u_sequencer.meta_valid[%0d]", i), 1, drq.u_sequencer.meta_valid[i],
                u_r14.u_sequencer.meta_valid[i], 1'b0, !counted, apb_side);
        compare($sformatf("u_sequencer.meta_last[%0d]", i), 1, drq.u_sequencer.meta_last[i],
                u_r14.u_sequencer.meta_last[i], 1'b0, !counted, apb_side);
        compare($sformatf("u_sequencer.meta_group[%0d]", i), 5, drq.u_sequencer.meta_group[i],
                u_r14.u_sequencer.meta_group[i], 1'b0, !counted, apb_side);
      end
      for (int i = 0; i < LANES; i++) begin
        compare($sformatf("u_sequencer.meta_row[%0d]", i), 8, drq.u_sequencer.meta_row[i],
                u_r14.u_sequencer.meta_row[i], 1'b0, !counted, apb_side);
        compare($sformatf("u_sequencer.meta_first[%0d]", i), 1, drq.u_sequencer.meta_first[i],
                u_r14.u_sequencer.meta_first[i], 1'b0, !counted, apb_side);
      end
      `LOCKSTEP_SAME(u_sequencer.held_valid, 1'b0);
      `LOCKSTEP_SAME(u_sequencer.held_group, 1'b0);
      `LOCKSTEP_SAME(u_sequencer.credits, 1'b0);
      `LOCKSTEP_SAME(u_sequencer.fill, 1'b0);
      `LOCKSTEP_SAME(u_sequencer.s0_valid, 1'b0);
      `LOCKSTEP_SAME(u_sequencer.s0_last, 1'b0);
      `LOCKSTEP_SAME(u_sequencer.s0_marker, 1'b0);
      `LOCKSTEP_SAME(u_sequencer.s0_switch, 1'b0);
      `LOCKSTEP_SAME(u_sequencer.pipe_valid, 1'b0);
      `LOCKSTEP_SAME(u_sequencer.pipe_last, 1'b0);
      `LOCKSTEP_SAME(u_sequencer.pipe_marker, 1'b0);

      // Parameter port and register map
      `LOCKSTEP_SAME(u_param_port.field_pending, 1'b0);
      `LOCKSTEP_SAME(u_param_port.pending, 1'b0);
      `LOCKSTEP_SAME(u_param_port.field_group, 1'b0);
      `LOCKSTEP_SAME(u_param_port.pending_write, 1'b0);
      `LOCKSTEP_SAME(u_param_port.wait_count, 1'b0);
      `LOCKSTEP_SAME(u_param_port.bias_read, 1'b0);
      `LOCKSTEP_SAME(u_param_port.field_read, 1'b0);
      `LOCKSTEP_SAME(u_param_port.apb_read, 1'b0);
      `LOCKSTEP_SAME(u_param_port.load_bias, 1'b0);
      `LOCKSTEP_SAME(u_param_port.load_fields, 1'b0);
      `LOCKSTEP_SAME(u_param_port.done, 1'b0);
      `LOCKSTEP_SAME(u_command.clipped, 1'b0);
      `LOCKSTEP_SAME(u_command.cmd_done, 1'b0);
      `LOCKSTEP_SAME(u_command.cmd_rdata, 1'b1);

      // Transposer control
      `LOCKSTEP_SAME(u_transpose_control.write_block, 1'b0);
      `LOCKSTEP_SAME(u_transpose_control.write_row, 1'b0);
      for (int b = 0; b < 4; b++)
        compare($sformatf("u_transpose_control.block_count[%0d]", b), 4, drq.u_transpose_control.block_count[b],
                u_r14.u_transpose_control.block_count[b], 1'b0, !counted, apb_side);
      `LOCKSTEP_SAME(u_transpose_control.block_full, 1'b0);
      `LOCKSTEP_SAME(u_transpose_control.read_block, 1'b0);
      `LOCKSTEP_SAME(u_transpose_control.issue_valid, 1'b0);
      `LOCKSTEP_SAME(u_transpose_control.issue_beat, 1'b0);
      `LOCKSTEP_SAME(u_transpose_control.issue_block, 1'b0);
      `LOCKSTEP_SAME(u_transpose_control.r1_valid, 1'b0);
      `LOCKSTEP_SAME(u_transpose_control.r1_beat, 1'b0);
      `LOCKSTEP_SAME(u_transpose_control.r1_count, 1'b0);
      `LOCKSTEP_SAME(u_transpose_control.r1_last, 1'b0);
      `LOCKSTEP_SAME(u_transpose_control.r2_valid, 1'b0);
      `LOCKSTEP_SAME(u_transpose_control.r2_pair, 1'b0);
      `LOCKSTEP_SAME(u_transpose_control.r2_count, 1'b0);
      `LOCKSTEP_SAME(u_transpose_control.r2_last, 1'b0);

      // Writeback
      `LOCKSTEP_SAME(u_writeback.wb_valid, 1'b0);
      `LOCKSTEP_SAME(u_writeback.skid_valid, 1'b0);
      `LOCKSTEP_SAME(u_writeback.wb_data, 1'b0);
      `LOCKSTEP_SAME(u_writeback.wb_last, 1'b0);
      `LOCKSTEP_SAME(u_writeback.skid_data, 1'b1);
      `LOCKSTEP_SAME(u_writeback.skid_last, 1'b1);
      `LOCKSTEP_SAME(u_writeback.blocks_sent, 1'b1);

      core_counted = 1'b1;
    end
  end

  // Words of the parameter port and the command copy
  for (genvar word = 0; word < 8; word++) begin : g_word
    string param_name;
    string copy_name;
    bit    core_counted = 0;

    initial begin
      param_name = $sformatf("u_param_port.g_word[%0d].data", word);
      copy_name  = $sformatf("u_responder.g_copy[%0d].data", word);
    end

    always @(negedge core_clk) begin
      automatic bit counted = core_counted;
      automatic bit apb_side = 1'b0;
      if (core_rises > 0) begin
        compare(param_name, 32, drq.u_param_port.g_word[word].data, u_r14.u_param_port.param_word[32 * word +: 32],
                1'b1, !counted, apb_side);
        compare(copy_name, 32, drq.u_responder.g_copy[word].data, u_r14.u_responder.cmd_wdata[32 * word +: 32],
                1'b1, !counted, apb_side);
        core_counted = 1'b1;
      end
    end
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    string scope;
    bit    core_counted = 0;

    initial scope = $sformatf("g_lane[%0d].u_lane.", lane);

    always @(negedge core_clk) begin
      automatic bit counted = core_counted;
      automatic bit apb_side = 1'b0;
      if (core_rises > 0) begin
        // Deskew and accumulation
        for (int i = 0; i < LANES - lane; i++)
          compare($sformatf("%su_deskew.stage[%0d]", scope, i), 32, drq.g_lane[lane].u_lane.u_deskew.stage[i],
                  u_r14.g_lane[lane].u_lane.u_deskew.stage[i], 1'b0, !counted, apb_side);
        `LOCKSTEP_LANE(u_accumulate.s1_valid, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.s1_last, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.s1_switch, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.s1_first, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.s1_row, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.data_s1, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.s2_valid, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.s2_last, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.s2_switch, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.s2_row, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.data_s2, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.stored_s2, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.select_s2, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.s3_valid, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.s3_last, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.s3_switch, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.s3_row, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.sum_s3, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.s4_valid, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.s4_row, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.sum_s4, 1'b0);
        `LOCKSTEP_LANE(u_accumulate.sum_s5, 1'b0);

        // Parameter sets
        `LOCKSTEP_LANE(u_requantize.next_bias, 1'b1);
        `LOCKSTEP_LANE(u_requantize.next_fields, 1'b1);
        `LOCKSTEP_LANE(u_requantize.active_bias, 1'b1);
        `LOCKSTEP_LANE(u_requantize.active_scale, 1'b1);
        `LOCKSTEP_LANE(u_requantize.active_shift, 1'b1);
        `LOCKSTEP_LANE(u_requantize.active_zero, 1'b1);
        `LOCKSTEP_LANE(u_requantize.active_relu, 1'b1);

        // Requantization
        `LOCKSTEP_LANE(u_requantize.s4_last, 1'b0);
        `LOCKSTEP_LANE(u_requantize.s5_last, 1'b0);
        `LOCKSTEP_LANE(u_requantize.s6_last, 1'b0);
        `LOCKSTEP_LANE(u_requantize.s7_last, 1'b0);
        `LOCKSTEP_LANE(u_requantize.biased_s4, 1'b0);
        `LOCKSTEP_LANE(u_requantize.low_s5, 1'b0);
        `LOCKSTEP_LANE(u_requantize.high_s5, 1'b0);
        `LOCKSTEP_LANE(u_requantize.shift_s5, 1'b0);
        `LOCKSTEP_LANE(u_requantize.zero_s5, 1'b0);
        `LOCKSTEP_LANE(u_requantize.relu_s5, 1'b0);
        `LOCKSTEP_LANE(u_requantize.product_s6, 1'b0);
        `LOCKSTEP_LANE(u_requantize.shift_s6, 1'b0);
        `LOCKSTEP_LANE(u_requantize.zero_s6, 1'b0);
        `LOCKSTEP_LANE(u_requantize.relu_s6, 1'b0);
        `LOCKSTEP_LANE(u_requantize.floor_s7, 1'b0);
        `LOCKSTEP_LANE(u_requantize.guard_s7, 1'b0);
        `LOCKSTEP_LANE(u_requantize.sticky_s7, 1'b0);
        `LOCKSTEP_LANE(u_requantize.zero_s7, 1'b0);
        `LOCKSTEP_LANE(u_requantize.relu_s7, 1'b0);
        `LOCKSTEP_LANE(u_requantize.rounded_s8, 1'b0);
        `LOCKSTEP_LANE(u_requantize.zero_s8, 1'b0);
        `LOCKSTEP_LANE(u_requantize.relu_s8, 1'b0);
        `LOCKSTEP_LANE(clip_s9, 1'b0);

        // Transposer buffer
        `LOCKSTEP_LANE(u_buffer.byte_s9, 1'b0);
        `LOCKSTEP_LANE(u_buffer.read_data, 1'b1);
        compare({scope, "u_buffer.g_block[0].data"}, 64, drq.g_lane[lane].u_lane.u_buffer.g_block[0].data,
                u_r14.g_lane[lane].u_lane.u_buffer.block_bytes[0], 1'b1, !counted, apb_side);
        compare({scope, "u_buffer.g_block[1].data"}, 64, drq.g_lane[lane].u_lane.u_buffer.g_block[1].data,
                u_r14.g_lane[lane].u_lane.u_buffer.block_bytes[1], 1'b1, !counted, apb_side);
        compare({scope, "u_buffer.g_block[2].data"}, 64, drq.g_lane[lane].u_lane.u_buffer.g_block[2].data,
                u_r14.g_lane[lane].u_lane.u_buffer.block_bytes[2], 1'b1, !counted, apb_side);
        compare({scope, "u_buffer.g_block[3].data"}, 64, drq.g_lane[lane].u_lane.u_buffer.g_block[3].data,
                u_r14.g_lane[lane].u_lane.u_buffer.block_bytes[3], 1'b1, !counted, apb_side);
        core_counted = 1'b1;
      end
    end
  end

  // Lane pairs
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    string scope;
    bit    core_counted = 0;

    initial scope = $sformatf("g_pair[%0d].u_pair.", pair);

    always @(negedge core_clk) begin
      automatic bit counted = core_counted;
      automatic bit apb_side = 1'b0;
      if (core_rises > 0) begin
        `LOCKSTEP_PAIR(drain_ready_copy, 1'b0);
        `LOCKSTEP_PAIR(gather, 1'b1);
        core_counted = 1'b1;
      end
    end
  end

  // APB side on apb_clk
  bit apb_counted = 0;

  always @(negedge apb_clk) begin
    automatic bit counted = apb_counted;
    automatic bit apb_side = 1'b1;
    if (apb_rises > 0) begin
      apb_edges++;
      compare("apb_prdata", 32, apb_prdata, reference_apb_prdata, 1'b0, !counted, apb_side);
      compare("apb_pready", 1, apb_pready, reference_apb_pready, 1'b0, !counted, apb_side);
      compare("apb_pslverr", 1, apb_pslverr, reference_apb_pslverr, 1'b0, !counted, apb_side);
      `LOCKSTEP_SAME(u_apb_reset_sync.meta, 1'b0);
      `LOCKSTEP_SAME(u_apb_reset_sync.sampled, 1'b0);
      `LOCKSTEP_SAME(u_apb.u_ack_sync.meta, 1'b0);
      `LOCKSTEP_SAME(u_apb.u_ack_sync.q, 1'b0);
      `LOCKSTEP_SAME(u_apb.accepted, 1'b0);
      `LOCKSTEP_SAME(u_apb.release_wait, 1'b0);
      `LOCKSTEP_SAME(u_apb.req, 1'b0);
      `LOCKSTEP_SAME(u_apb.response_ready, 1'b0);
      `LOCKSTEP_SAME(u_apb.apb_pslverr, 1'b0);
      `LOCKSTEP_SAME(u_apb.apb_prdata, 1'b0);
      `LOCKSTEP_SAME(u_apb.req_write, 1'b0);
      `LOCKSTEP_SAME(u_apb.req_addr, 1'b0);
      `LOCKSTEP_SAME(u_apb.staging, 1'b0);
      apb_counted = 1'b1;
    end
  end

  // Summary
  final begin
    $display("LOCKSTEP: %0d edges (%0d of core_clk, %0d of apb_clk), %0d registers compared (%0d in gated groups), %0d mismatches (%0d bits)",
             core_edges + apb_edges, core_edges, apb_edges, registers, gated_registers, mismatches, mismatched_bits);
    if (core_edges == 0 || apb_edges == 0)
      $error("LOCKSTEP FAIL: no edge of core_clk or of apb_clk was compared");
    if (registers == 0 || gated_registers != GATED_REGISTERS)
      $error("LOCKSTEP FAIL: %0d registers compared, %0d of them in gated groups where %0d are expected",
             registers, gated_registers, GATED_REGISTERS);
    if (mismatches > SHOWN_MISMATCHES)
      $display("LOCKSTEP: mismatches after the first %0d are not shown", SHOWN_MISMATCHES);
  end

endmodule

bind drq drq_lockstep #(
  .LANES      (LANES),
  .SCAN_CHAINS(SCAN_CHAINS)
) u_lockstep (.*);

`undef LOCKSTEP_SAME
`undef LOCKSTEP_LANE
`undef LOCKSTEP_PAIR
