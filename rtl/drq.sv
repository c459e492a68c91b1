// DRQ slice: drain deskew, K-split accumulation, requantization to INT8 and column-major writeback
module drq #(
  parameter int LANES       = 8,
  parameter int SCAN_CHAINS = 9
) (
  input  logic                   core_clk,
  input  logic                   apb_clk,
  input  logic                   core_rst_n,
  input  logic                   apb_rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic [32*LANES-1:0]    drain_data,
  input  logic [7:0]             drain_row,
  input  logic [4:0]             drain_group,
  input  logic                   drain_first,
  input  logic                   drain_last,
  input  logic                   drain_valid,
  output logic                   drain_ready,

  output logic [63:0]            wb_data,
  output logic                   wb_valid,
  input  logic                   wb_ready,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

  localparam int PAIRS = LANES / 2;

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // Resets
  logic core_rst_sync_n;
  logic apb_rst_sync_n;
  logic apb_rst_synced_n;
  logic responder_rst_n;

  drq_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_reset_n(core_rst_n),
    .scan_mode   (scan_mode),
    .synced_n    (),
    .reset_out_n (core_rst_sync_n)
  );

  drq_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .reset_in_n  (apb_rst_n),
    .test_reset_n(apb_rst_n),
    .scan_mode   (scan_mode),
    .synced_n    (apb_rst_synced_n),
    .reset_out_n (apb_rst_sync_n)
  );

  // The responder leaves reset only after the APB side has dropped its request.
  // In test mode it takes the core reset pin, so that no reset pin reaches both clocks.
  drq_reset_sync u_responder_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (apb_rst_synced_n),
    .test_reset_n(core_rst_n),
    .scan_mode   (scan_mode),
    .synced_n    (),
    .reset_out_n (responder_rst_n)
  );

  // APB and the crossing
  logic         req;
  logic         req_write;
  logic [9:0]   req_addr;
  logic [255:0] req_wdata;
  logic         ack;
  logic         ack_error;
  logic [31:0]  ack_rdata;
  logic         cmd_valid;
  logic         cmd_write;
  logic [9:0]   cmd_addr;
  logic [255:0] cmd_wdata;
  logic         cmd_done;
  logic [31:0]  cmd_rdata;

  drq_apb u_apb (
    .clk        (apb_clk),
    .rst_n      (apb_rst_sync_n),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .req        (req),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_error  (ack_error),
    .ack_rdata  (ack_rdata)
  );

  drq_responder u_responder (
    .clk          (core_clk),
    .rst_n        (responder_rst_n),
    .core_in_reset(!core_rst_sync_n),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_error    (ack_error),
    .ack_rdata    (ack_rdata),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata)
  );

  // Sequencer
  logic              ready_next;
  logic              seq_shift;
  logic              s0_valid;
  logic [7:0]        s0_row;
  logic              s0_first;
  logic              s0_last;
  logic              s0_switch;
  logic              fetch_start;
  logic [4:0]        fetch_group;
  logic              invalidate;
  logic              apb_stall;
  logic              credit_return;
  logic              s9_last;
  logic              s9_marker;
  logic signed [6:0] credits;
  logic              sequencer_busy;

  drq_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .drain_valid  (drain_valid),
    .drain_row    (drain_row),
    .drain_group  (drain_group),
    .drain_first  (drain_first),
    .drain_last   (drain_last),
    .drain_ready  (drain_ready),
    .ready_next   (ready_next),
    .shift        (seq_shift),
    .s0_valid     (s0_valid),
    .s0_row       (s0_row),
    .s0_first     (s0_first),
    .s0_last      (s0_last),
    .s0_switch    (s0_switch),
    .fetch_start  (fetch_start),
    .fetch_group  (fetch_group),
    .invalidate   (invalidate),
    .apb_stall    (apb_stall),
    .credit_return(credit_return),
    .s9_last      (s9_last),
    .s9_marker    (s9_marker),
    .credits      (credits),
    .busy         (sequencer_busy)
  );

  // Parameter port and registers
  logic         request_valid;
  logic         request_write;
  logic [5:0]   request_word;
  logic         request_done;
  logic [255:0] param_word;
  logic         load_bias;
  logic         load_fields;
  logic         transpose_busy;
  logic         writeback_busy;
  logic [31:0]  blocks_sent;

  drq_param_port u_param_port (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .fetch_start  (fetch_start),
    .fetch_group  (fetch_group),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_word (request_word),
    .request_data (cmd_wdata),
    .invalidate   (invalidate),
    .apb_stall    (apb_stall),
    .param_word   (param_word),
    .load_bias    (load_bias),
    .load_fields  (load_fields),
    .done         (request_done)
  );

  drq_command u_command (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_word (request_word),
    .request_done (request_done),
    .param_word   (param_word),
    .idle         (!(sequencer_busy | transpose_busy | writeback_busy)),
    .ready        (seq_shift),
    .credits      (credits),
    .blocks_sent  (blocks_sent)
  );

  // Transposer control
  logic       write_enable;
  logic [1:0] write_block;
  logic [2:0] write_row;
  logic       advance;
  logic       issue_valid;
  logic [1:0] issue_block;
  logic [2:0] issue_beat;
  logic       r1_valid;
  logic [2:0] r1_beat;
  logic       r2_valid;
  logic [1:0] r2_pair;
  logic [3:0] r2_count;
  logic       r2_last;

  drq_transpose_control #(
    .LANES(LANES)
  ) u_transpose_control (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .s9_last      (s9_last),
    .s9_marker    (s9_marker),
    .write_enable (write_enable),
    .write_block  (write_block),
    .write_row    (write_row),
    .advance      (advance),
    .issue_valid  (issue_valid),
    .issue_block  (issue_block),
    .issue_beat   (issue_beat),
    .r1_valid     (r1_valid),
    .r1_beat      (r1_beat),
    .r2_valid     (r2_valid),
    .r2_pair      (r2_pair),
    .r2_count     (r2_count),
    .r2_last      (r2_last),
    .credit_return(credit_return),
    .busy         (transpose_busy)
  );

  // Lanes and lane pairs
  logic [PAIRS-1:0]      pair_shift;
  logic [LANES-1:0]      lane_s3_valid;
  logic [8*LANES-1:0]    lane_s3_row;
  logic [32*LANES-1:0]   lane_sum;
  logic [64*LANES-1:0]   lane_read;
  logic [64*PAIRS-1:0]   bank0_data;
  logic [64*PAIRS-1:0]   bank1_data;
  logic [64*PAIRS-1:0]   gather;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    drq_lane #(
      .LANES(LANES),
      .LANE (l)
    ) u_lane (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .scan_en     (scan_en),
      .shift       (pair_shift[l/2]),
      .drain_data  (drain_data[32*l +: 32]),
      .s0_valid    (s0_valid),
      .s0_row      (s0_row),
      .s0_first    (s0_first),
      .s0_last     (s0_last),
      .s0_switch   (s0_switch),
      .bank0_data  (bank0_data[64*(l/2) + 32*(l%2) +: 32]),
      .bank1_data  (bank1_data[64*(l/2) + 32*(l%2) +: 32]),
      .s3_valid    (lane_s3_valid[l]),
      .s3_row      (lane_s3_row[8*l +: 8]),
      .sum_s3      (lane_sum[32*l +: 32]),
      .param_word  (param_word[32*l +: 32]),
      .load_bias   (load_bias),
      .load_fields (load_fields),
      .write_enable(write_enable),
      .write_block (write_block),
      .write_row   (write_row),
      .advance     (advance),
      .issue_valid (issue_valid),
      .issue_block (issue_block),
      .issue_beat  (issue_beat),
      .read_data   (lane_read[64*l +: 64])
    );
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    drq_lane_pair #(
      .PAIR(p)
    ) u_pair (
      .clk       (core_clk),
      .ready_next(ready_next),
      .shift     (pair_shift[p]),
      .s0_valid  (s0_valid),
      .s0_row    (s0_row),
      .s3_valid  (lane_s3_valid[2*p]),
      .s3_row    (lane_s3_row[16*p +: 8]),
      .even_sum  (lane_sum[64*p +: 32]),
      .odd_sum   (lane_sum[64*p + 32 +: 32]),
      .bank0_data(bank0_data[64*p +: 64]),
      .bank1_data(bank1_data[64*p +: 64]),
      .even_read (lane_read[128*p +: 64]),
      .odd_read  (lane_read[128*p + 64 +: 64]),
      .advance   (advance),
      .r1_valid  (r1_valid),
      .r1_beat   (r1_beat),
      .gather    (gather[64*p +: 64])
    );
  end

  // Writeback
  drq_writeback #(
    .PAIRS(PAIRS)
  ) u_writeback (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .gather     (gather),
    .r2_valid   (r2_valid),
    .r2_pair    (r2_pair),
    .r2_count   (r2_count),
    .r2_last    (r2_last),
    .advance    (advance),
    .wb_data    (wb_data),
    .wb_valid   (wb_valid),
    .wb_ready   (wb_ready),
    .blocks_sent(blocks_sent),
    .busy       (writeback_busy)
  );

endmodule
