// Reference model of the DRQ slice, at the granularity of rows taken in and blocks out
package drq_model;

  localparam int LANES = 8;
  localparam int BLOCK_ROWS = 8;
  localparam int POOL = 32;
  localparam int PARAM_WORDS = 64;

  // Requantizer arithmetic
  function automatic logic [7:0] requantize(input logic [31:0] acc, input logic [31:0] bias, input logic [31:0] field);
    longint total;
    longint product;
    longint quotient;
    longint remainder;
    longint half;
    int shift;
    total = longint'($signed(acc)) + longint'($signed(bias));
    product = total * longint'({48'd0, field[15:0]});
    shift = int'(field[20:16]);
    quotient = product;
    if (shift > 0) begin
      quotient = product >>> shift;
      remainder = product - (quotient <<< shift);
      half = longint'(1) <<< (shift - 1);
      if (remainder > half || (remainder == half && quotient[0]))
        quotient = quotient + 1;
    end
    quotient = quotient + longint'($signed(field[28:21]));
    if (quotient > 127)
      quotient = 127;
    if (quotient < -128)
      quotient = -128;
    return quotient[7:0];
  endfunction

  function automatic logic [31:0] pack_field(input int scale, input int shift, input int zero_point, input int spare);
    logic [31:0] field;
    field[15:0] = scale[15:0];
    field[20:16] = shift[4:0];
    field[28:21] = zero_point[7:0];
    field[31:29] = spare[2:0];
    return field;
  endfunction

  // Worked examples of the interface specification, table "Requantization"
  function automatic string self_test();
    string text;
    int acc [7] = '{1000, 37, 20, -50, 100, 32'sh7FFF_FFFF, 32'sh8000_0000};
    int bias [7] = '{-300, 3, 4, -6, 0, 1, 32'sh8000_0000};
    int scale [7] = '{5, 1, 1, 1, 1, 65535, 1};
    int shift [7] = '{6, 4, 4, 4, 0, 31, 0};
    int zero_point [7] = '{-3, 0, 0, 10, -128, 0, 0};
    int result [7] = '{52, 2, 2, 6, -28, 127, -128};
    logic [7:0] got;
    text = "";
    for (int i = 0; i < 7; i++) begin
      got = requantize(acc[i], bias[i], pack_field(scale[i], shift[i], zero_point[i], 0));
      if (got !== result[i][7:0])
        text = {text, $sformatf(" example %0d gives %0d, not %0d;", i + 1, $signed(got), result[i])};
    end
    return text;
  endfunction

  // One block of output storage as the consumer will see it
  class expected_block;
    int rows;
    logic [7:0] primary [BLOCK_ROWS][LANES];
    logic [7:0] other [BLOCK_ROWS][LANES];
    bit unknown_sum [BLOCK_ROWS];
    int choice [BLOCK_ROWS];
    int sent;
    longint close_cycle;
    bit timed;
    longint first_valid_cycle;

    function new();
      rows = 0;
      sent = 0;
      close_cycle = -1;
      timed = 0;
      first_valid_cycle = -1;
      for (int i = 0; i < BLOCK_ROWS; i++) begin
        unknown_sum[i] = 0;
        choice[i] = 0;
        for (int k = 0; k < LANES; k++) begin
          primary[i][k] = 8'h00;
          other[i][k] = 8'h00;
        end
      end
    endfunction

    function logic [63:0] beat(int k);
      logic [63:0] value;
      for (int i = 0; i < BLOCK_ROWS; i++)
        value[8 * i +: 8] = (choice[i] == 2) ? other[i][k] : primary[i][k];
      return value;
    endfunction

    // Check beat k against the block and settle the rows that may take old or new parameters
    function string check(int k, logic [63:0] got);
      string text;
      logic [7:0] byte_got;
      bit match_primary;
      bit match_other;
      text = "";
      for (int i = 0; i < BLOCK_ROWS; i++) begin
        byte_got = got[8 * i +: 8];
        match_primary = byte_got === primary[i][k];
        match_other = byte_got === other[i][k];
        if (unknown_sum[i])
          continue;
        if (choice[i] == 0 && match_primary && !match_other)
          choice[i] = 1;
        if (choice[i] == 0 && match_other && !match_primary)
          choice[i] = 2;
        if (choice[i] == 1 ? !match_primary : choice[i] == 2 ? !match_other : !(match_primary || match_other))
          text = {text, $sformatf(" row slot %0d got %02h, expected %02h", i, byte_got,
                                  (choice[i] == 2) ? other[i][k] : primary[i][k])};
      end
      return text;
    endfunction
  endclass

  // Accumulators, parameter memory, open block and the blocks waiting to leave
  class drq_reference;
    logic [31:0] sums [256][LANES];
    bit defined [256];
    longint updated [256];
    logic [255:0] words [PARAM_WORDS];
    bit word_defined [PARAM_WORDS];
    bit write_open;
    int write_word;
    logic [255:0] write_value;
    expected_block open;
    expected_block closed [$];
    int unknown_rows;
    int rows_out;
    int blocks_closed;

    function new();
      for (int r = 0; r < 256; r++) begin
        defined[r] = 0;
        updated[r] = -1000;
        for (int k = 0; k < LANES; k++)
          sums[r][k] = 32'h0;
      end
      for (int w = 0; w < PARAM_WORDS; w++) begin
        words[w] = 256'h0;
        word_defined[w] = 0;
      end
      write_open = 0;
      write_word = 0;
      write_value = 256'h0;
      open = new();
      unknown_rows = 0;
      rows_out = 0;
      blocks_closed = 0;
    endfunction

    // Parameter writes
    function void write_begin(int word, logic [255:0] value);
      write_open = 1;
      write_word = word;
      write_value = value;
    endfunction

    function void write_commit();
      if (write_open) begin
        words[write_word] = write_value;
        word_defined[write_word] = 1;
      end
      write_open = 0;
    endfunction

    function void write_drop();
      write_open = 0;
    endfunction

    // A read-back settles a write whose outcome was left open by a reset
    function string write_settle(int word, logic [255:0] value);
      string text;
      text = "";
      if (write_open && write_word == word) begin
        if (value === write_value) begin
          words[word] = value;
          word_defined[word] = 1;
        end else if (!(word_defined[word] && value === words[word])) begin
          text = $sformatf("parameter word %0d reads %h, which is neither its old value %h nor the value written %h",
                           word, value, words[word], write_value);
        end
        write_open = 0;
      end else if (word_defined[word] && value !== words[word]) begin
        text = $sformatf("parameter word %0d reads %h, expected %h", word, value, words[word]);
      end
      return text;
    endfunction

    function logic [255:0] word_value(int word);
      return words[word];
    endfunction

    // Rows whose update may have been lost to a core reset
    function void forget_since(longint cycle);
      for (int r = 0; r < 256; r++)
        if (updated[r] >= cycle)
          defined[r] = 0;
    endfunction

    // A row taken in at stage S0. Returns 1 when it closes a block.
    function bit take_row(longint cycle, logic [7:0] row, logic [4:0] group, bit first, bit last,
                          logic [32*LANES-1:0] data, bit allow_unknown, output string text);
      logic [255:0] bias_word;
      logic [255:0] field_word;
      logic [255:0] bias_other;
      logic [255:0] field_other;
      bit unknown;
      int slot;
      text = "";
      unknown = !first && !defined[row];
      for (int k = 0; k < LANES; k++)
        sums[row][k] = (first ? 32'h0 : sums[row][k]) + data[32 * k +: 32];
      defined[row] = !unknown;
      updated[row] = cycle;
      if (unknown && !allow_unknown)
        text = $sformatf("stimulus: row %0d updated with no first split since its sum became undefined", row);
      if (!last)
        return 0;
      bias_word = words[2 * group];
      field_word = words[2 * group + 1];
      bias_other = bias_word;
      field_other = field_word;
      if (write_open && write_word == 2 * group)
        bias_other = write_value;
      if (write_open && write_word == 2 * group + 1)
        field_other = write_value;
      if (!word_defined[2 * group] && !(write_open && write_word == 2 * group))
        text = {text, $sformatf("stimulus: group %0d used before its bias word was written", group)};
      if (!word_defined[2 * group + 1] && !(write_open && write_word == 2 * group + 1))
        text = {text, $sformatf("stimulus: group %0d used before its field word was written", group)};
      slot = open.rows;
      for (int k = 0; k < LANES; k++) begin
        open.primary[slot][k] = requantize(sums[row][k], bias_word[32 * k +: 32], field_word[32 * k +: 32]);
        open.other[slot][k] = requantize(sums[row][k], bias_other[32 * k +: 32], field_other[32 * k +: 32]);
      end
      open.unknown_sum[slot] = unknown;
      if (unknown)
        unknown_rows++;
      open.rows++;
      rows_out++;
      if (open.rows == BLOCK_ROWS) begin
        close_block(cycle);
        return 1;
      end
      return 0;
    endfunction

    // A close marker taken in at stage S0. Returns 1 when it closes a block.
    function bit take_marker(longint cycle);
      if (open.rows == 0)
        return 0;
      close_block(cycle);
      return 1;
    endfunction

    function void close_block(longint cycle);
      open.close_cycle = cycle;
      closed.push_back(open);
      blocks_closed++;
      open = new();
    endfunction

    function int open_rows();
      return open.rows;
    endfunction

    function int waiting_blocks();
      return closed.size();
    endfunction

    function expected_block head();
      return closed[0];
    endfunction

    function expected_block newest();
      return closed[closed.size() - 1];
    endfunction

    // A beat transferred on the writeback port. Returns 1 when it was the block's last beat.
    function bit take_beat(logic [63:0] got, output string text);
      expected_block block;
      text = "";
      if (closed.size() == 0) begin
        text = $sformatf("beat %h transferred with no block waiting", got);
        return 0;
      end
      block = closed[0];
      text = block.check(block.sent, got);
      if (text != "")
        text = $sformatf("beat %0d of a block: got %h, expected %h:%s", block.sent, got, block.beat(block.sent), text);
      block.sent++;
      if (block.sent == LANES) begin
        void'(closed.pop_front());
        return 1;
      end
      return 0;
    endfunction

    // A core reset drops every row in flight and every block
    function void reset_core();
      closed.delete();
      open = new();
    endfunction
  endclass

endpackage
