// Parameter macro port, shared by the group fetch and APB accesses. A fetch reads the bias word on
// the edge its row enters S0 and the field word on the next, and each word is registered here before
// the lanes take it into their next sets. An APB access takes the first edge that no fetch uses, and
// one that has waited eight cycles asks the sequencer for a stall cycle to free the port.
module drq_param_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fetch_start,
  input  logic [4:0]   fetch_group,
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [5:0]   request_word,
  input  logic [255:0] request_data,
  output logic         invalidate,
  output logic         apb_stall,
  output logic [255:0] param_word,
  output logic         load_bias,
  output logic         load_fields,
  output logic         done
);

  // Port arbitration
  logic       field_pending;
  logic [4:0] field_group;
  logic       pending;
  logic       pending_write;
  logic [3:0] wait_count;
  logic       grant;

  assign grant      = pending & !fetch_start & !field_pending;
  assign invalidate = grant & pending_write;
  assign apb_stall  = pending & wait_count[3] & field_pending & !fetch_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_pending <= 1'b0;
      pending       <= 1'b0;
    end else begin
      field_pending <= fetch_start;
      if (request_valid) begin
        pending <= 1'b1;
      end else if (grant) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      field_group <= fetch_group;
    end
    if (request_valid) begin
      pending_write <= request_write;
      wait_count    <= 4'd0;
    end else if (pending && !wait_count[3]) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  // Macro
  logic [5:0]   address;
  logic [255:0] read_data;

  always_comb begin
    if (fetch_start) begin
      address = {fetch_group, 1'b0};
    end else if (field_pending) begin
      address = {field_group, 1'b1};
    end else begin
      address = request_word;
    end
  end

  drq_param_ram u_param_ram (
    .clk       (clk),
    .enable    (fetch_start | field_pending | grant),
    .write     (invalidate),
    .address   (address),
    .write_data(request_data),
    .read_data (read_data)
  );

  // Word register and the lanes' load strobes
  logic bias_read;
  logic field_read;
  logic apb_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bias_read   <= 1'b0;
      field_read  <= 1'b0;
      apb_read    <= 1'b0;
      load_bias   <= 1'b0;
      load_fields <= 1'b0;
      done        <= 1'b0;
    end else begin
      bias_read   <= fetch_start;
      field_read  <= field_pending;
      apb_read    <= grant & !pending_write;
      load_bias   <= bias_read;
      load_fields <= field_read;
      done        <= apb_read | invalidate;
    end
  end

  always_ff @(posedge clk) begin
    if (bias_read || field_read || apb_read) begin
      param_word <= read_data;
    end
  end

endmodule
