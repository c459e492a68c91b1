// APB3 register slave and request side of the core-domain handshake.
//
// ID reads and writes of staging sub-words 0 to 6 are answered in the first
// access cycle, and so are accesses that end in an error. STATUS, BLOCKS,
// parameter reads and sub-word 7 writes raise req with the address, the write
// flag and the 256-bit staging word, hold apb_pready low until the
// synchronized ack rises, then complete with its error flag and read-back word
// and drop req. A new core-domain request waits until ack has fallen again.
module drq_apb (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         req,
  output logic         req_write,
  output logic [9:0]   req_addr,
  output logic [255:0] req_wdata,
  input  logic         ack,
  input  logic         ack_error,
  input  logic [31:0]  ack_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4452_5101;

  localparam logic [11:0] ID_ADDRESS     = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] BLOCKS_ADDRESS = 12'h008;

  // Address decode
  logic       aligned;
  logic       id_hit;
  logic       register_hit;
  logic       param_hit;
  logic [2:0] sub_word;
  logic       id_read;
  logic       staging_write;
  logic       core_access;

  assign aligned       = apb_paddr[1:0] == 2'b00;
  assign id_hit        = apb_paddr == ID_ADDRESS;
  assign register_hit   = apb_paddr == STATUS_ADDRESS || apb_paddr == BLOCKS_ADDRESS;
  assign param_hit     = apb_paddr[11] && aligned;
  assign sub_word      = apb_paddr[4:2];
  assign id_read       = id_hit && !apb_pwrite;
  assign staging_write = param_hit && apb_pwrite && sub_word != 3'd7;
  assign core_access   = (register_hit && !apb_pwrite) || (param_hit && !staging_write);

  // Handshake acknowledge
  logic ack_seen;

  drq_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // Transfer control
  logic accepted;
  logic release_wait;
  logic start;
  logic start_local;
  logic start_core;
  logic complete;
  logic response_ready;

  assign start       = apb_psel && !accepted;
  assign start_local = start && !core_access;
  assign start_core  = start && core_access && !release_wait;
  assign complete    = apb_psel && apb_penable && apb_pready;

  // The response is masked by the synchronized reset itself, because the registers clear only on the
  // edge after it and an access phase must not complete in between.
  assign apb_pready = response_ready && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted       <= 1'b0;
      release_wait   <= 1'b0;
      req            <= 1'b0;
      response_ready <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= '0;
    end else begin
      if (start_local) begin
        accepted       <= 1'b1;
        response_ready <= 1'b1;
        apb_pslverr    <= !id_read && !staging_write;
        apb_prdata     <= id_read ? ID_VALUE : '0;
      end else if (start_core) begin
        accepted <= 1'b1;
        req      <= 1'b1;
      end else if (req && ack_seen) begin
        req            <= 1'b0;
        release_wait   <= 1'b1;
        response_ready <= 1'b1;
        apb_pslverr    <= ack_error;
        apb_prdata     <= ack_rdata;
      end else if (complete) begin
        accepted       <= 1'b0;
        response_ready <= 1'b0;
        apb_pslverr    <= 1'b0;
      end

      if (release_wait && !ack_seen) begin
        release_wait <= 1'b0;
      end
    end
  end

  // Request address and write flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_addr  <= '0;
    end else if (start_core) begin
      req_write <= apb_pwrite;
      req_addr  <= apb_paddr[11:2];
    end
  end

  // Parameter staging word
  // Sub-word 7 is loaded as its write request starts, so the whole word is
  // stable before req rises.
  logic [7:0][31:0] staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging <= '0;
    end else if (complete && staging_write) begin
      staging[sub_word] <= apb_pwdata;
    end else if (start_core && apb_pwrite) begin
      staging[7] <= apb_pwdata;
    end
  end

  assign req_wdata = staging;

endmodule
