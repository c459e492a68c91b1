// Hold checks of release 1.5's clock gate enables, bound into release 1.4's RTL

package drq_gate_enables_pkg;

  typedef enum int {
    LANE_BLOCK,
    LANE_READ,
    NEXT_PARAMETERS,
    ACTIVE_PARAMETERS,
    PAIR_GATHER,
    PARAMETER_WORD,
    COMMAND_COPY,
    RESPONDER_ANSWER,
    COMMAND_ANSWER,
    WRITEBACK_SKID,
    BLOCK_COUNT,
    GATE_KINDS
  } gate_kind_t;

  const string gate_names [GATE_KINDS] = '{
    "lane block",
    "lane read register",
    "next parameter set",
    "active parameter set",
    "pair gather",
    "parameter word",
    "command copy word",
    "responder answer",
    "command answer",
    "writeback skid",
    "block count"
  };

  // Failures are all counted, and the first few of each kind are printed.
  localparam int SHOWN_FAILURES = 10;

  longint checked [GATE_KINDS];
  longint failed [GATE_KINDS];
  longint unknown [GATE_KINDS];

endpackage

// Hold check of COUNT gates of one kind, each over WIDTH bits of state. FIRST numbers the gates in the
// messages, and is negative for a kind with one gate per instance.
module drq_gate_hold
  import drq_gate_enables_pkg::*;
#(
  parameter gate_kind_t KIND  = LANE_BLOCK,
  parameter int         WIDTH = 1,
  parameter int         COUNT = 1,
  parameter int         FIRST = -1
) (
  input logic                   clk,
  input logic [COUNT-1:0]       enable,
  input logic [COUNT*WIDTH-1:0] state
);

  string owner;
  string gate;

  // Instance that the check is bound into
  initial begin
    owner = $sformatf("%m");
    for (int i = owner.len() - 1; i > 0; i--) begin
      if (owner[i] == ".") begin
        owner = owner.substr(0, i - 1);
        break;
      end
    end
  end

  // Enable and state at the previous edge
  // The state is compared in four states, so a register without reset must also stay unknown.
  logic [COUNT-1:0]       enable_before = '1;
  logic [COUNT*WIDTH-1:0] state_before;
  realtime                edge_time;
  longint                 edge_count = 0;

  always @(posedge clk) begin
    for (int i = 0; i < COUNT; i++) begin
      if ($isunknown(enable_before[i]))
        unknown[KIND]++;
      if (enable_before[i] === 1'b0) begin
        checked[KIND]++;
        held: assert (state[WIDTH*i +: WIDTH] === state_before[WIDTH*i +: WIDTH])
        else begin
          failed[KIND]++;
          gate = (FIRST < 0) ? gate_names[KIND] : $sformatf("%s %0d", gate_names[KIND], FIRST + i);
          if (failed[KIND] <= SHOWN_FAILURES)
            $error("GATE ENABLE FAIL: %s of %s changed with its enable low, on the edge at %0.3f ns (core cycle %0d)",
                   gate, owner, edge_time, edge_count);
        end
      end
    end
    enable_before = enable;
    state_before  = state;
    edge_time     = $realtime;
    edge_count++;
  end

endmodule

// Summary of every gate kind, one line each
module drq_gate_summary
  import drq_gate_enables_pkg::*;
;

  final begin
    for (int kind = 0; kind < GATE_KINDS; kind++) begin
      $display("GATE ENABLES: %s checked %0d edges with enable low, %0d failed, %0d unchecked with enable unknown",
               gate_names[kind], checked[kind], failed[kind], unknown[kind]);
      if (checked[kind] == 0)
        $error("GATE ENABLE FAIL: %s was never checked with its enable low", gate_names[kind]);
      if (failed[kind] > SHOWN_FAILURES)
        $display("GATE ENABLES: %s failures after the first %0d are not shown", gate_names[kind], SHOWN_FAILURES);
    end
  end

endmodule

bind drq drq_gate_summary u_gate_summary ();

// Transposer blocks and read register of each lane
bind drq_lane_buffer drq_gate_hold #(.KIND(drq_gate_enables_pkg::LANE_BLOCK), .WIDTH(64), .COUNT(4), .FIRST(0)) u_block_gates (
  .clk   (clk),
  .enable({write_enable && write_block == 2'd3, write_enable && write_block == 2'd2,
           write_enable && write_block == 2'd1, write_enable && write_block == 2'd0}),
  .state ({block_bytes[3], block_bytes[2], block_bytes[1], block_bytes[0]})
);

bind drq_lane_buffer drq_gate_hold #(.KIND(drq_gate_enables_pkg::LANE_READ), .WIDTH(64)) u_read_gate (
  .clk   (clk),
  .enable(advance && issue_valid && issue_beat == 3'(LANE)),
  .state (read_data)
);

// Parameter sets of each lane
// The bad case leaves the field load out of the next set's enable, so that the check must fail there.
`ifdef DRQ_GATE_ENABLES_BAD
bind drq_requantize drq_gate_hold #(.KIND(drq_gate_enables_pkg::NEXT_PARAMETERS), .WIDTH(62)) u_next_set_gate (
  .clk   (param_clk),
  .enable(load_bias),
  .state ({next_bias, next_fields})
);
`else
bind drq_requantize drq_gate_hold #(.KIND(drq_gate_enables_pkg::NEXT_PARAMETERS), .WIDTH(62)) u_next_set_gate (
  .clk   (param_clk),
  .enable(load_bias || load_fields),
  .state ({next_bias, next_fields})
);
`endif

bind drq_requantize drq_gate_hold #(.KIND(drq_gate_enables_pkg::ACTIVE_PARAMETERS), .WIDTH(62)) u_active_set_gate (
  .clk   (param_clk),
  .enable(s2_switch || s3_switch),
  .state ({active_bias, active_scale, active_shift, active_zero, active_relu})
);

// Gather of each lane pair
bind drq_lane_pair drq_gate_hold #(.KIND(drq_gate_enables_pkg::PAIR_GATHER), .WIDTH(64)) u_gather_gate (
  .clk   (clk),
  .enable(advance && r1_valid && r1_beat[2:1] == 2'(PAIR)),
  .state (gather)
);

// Parameter word register
bind drq_param_port drq_gate_hold #(.KIND(drq_gate_enables_pkg::PARAMETER_WORD), .WIDTH(32), .COUNT(8), .FIRST(0)) u_word_gates (
  .clk   (clk),
  .enable({8{bias_read || field_read || apb_read}}),
  .state (param_word)
);

// Command copy and answer of the responder
// Word 0's gate also clocks the write flag and the address.
bind drq_responder drq_gate_hold #(.KIND(drq_gate_enables_pkg::COMMAND_COPY), .WIDTH(43), .FIRST(0)) u_command_gate (
  .clk   (clk),
  .enable(start),
  .state ({cmd_wdata[31:0], cmd_write, cmd_addr})
);

bind drq_responder drq_gate_hold #(.KIND(drq_gate_enables_pkg::COMMAND_COPY), .WIDTH(32), .COUNT(7), .FIRST(1)) u_command_word_gates (
  .clk   (clk),
  .enable({7{start}}),
  .state (cmd_wdata[255:32])
);

bind drq_responder drq_gate_hold #(.KIND(drq_gate_enables_pkg::RESPONDER_ANSWER), .WIDTH(32)) u_answer_gate (
  .clk   (clk),
  .enable(start || (waiting && cmd_done)),
  .state (ack_rdata)
);

// Register answer of the command block
bind drq_command drq_gate_hold #(.KIND(drq_gate_enables_pkg::COMMAND_ANSWER), .WIDTH(32)) u_answer_gate (
  .clk   (clk),
  .enable((cmd_valid && !param_access) || request_done),
  .state (cmd_rdata)
);

// Writeback skid and block count
bind drq_writeback drq_gate_hold #(.KIND(drq_gate_enables_pkg::WRITEBACK_SKID), .WIDTH(65)) u_skid_gate (
  .clk   (clk),
  .enable(!output_free && push),
  .state ({skid_data, skid_last})
);

bind drq_writeback drq_gate_hold #(.KIND(drq_gate_enables_pkg::BLOCK_COUNT), .WIDTH(32)) u_count_gate (
  .clk   (clk),
  .enable((wb_valid && wb_ready && wb_last) || !rst_n),
  .state (blocks_sent)
);
