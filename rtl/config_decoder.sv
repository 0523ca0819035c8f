module config_decoder (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         config_valid,
  input  logic [9:0]   config_word,
  input  logic         config_cut,
  output logic         weight_write_request,
  output logic [7:0]   weight_write_address,
  output logic [511:0] weight_write_data,
  input  logic         weight_write_ack,
  output logic         weights_valid,
  output logic         settings_write,
  output logic [6:0]   settings_index,
  output logic [7:0]   settings_byte,
  output logic         settings_close_good
);

  import et_pkg::*;

  localparam logic [1:0] TAG_PAYLOAD = 2'b00;
  localparam logic [1:0] TAG_RESERVED = 2'b01;
  localparam logic [1:0] TAG_HEADER = 2'b10;
  localparam logic [1:0] TAG_CLOSING = 2'b11;

  localparam logic [7:0] TYPE_WEIGHTS = 8'h01;
  localparam logic [7:0] TYPE_SETTINGS = 8'h02;
  localparam logic [7:0] SET_WORDS = 8'(WEIGHT_WORDS);
  localparam logic [15:0] SETTINGS_LENGTH = 16'(SETTINGS_BYTES);

  typedef enum logic [1:0] {
    PACKET_IDLE,
    PACKET_HEADER,
    PACKET_PAYLOAD,
    PACKET_CLOSING
  } packet_state_t;

  packet_state_t state;
  logic [2:0]    header_count;
  logic [1:0]    closing_count;
  logic          type_weights;
  logic          type_settings;
  logic          address_high_zero;
  logic [7:0]    address_low;
  logic [7:0]    address_room;
  logic          address_in_set;
  logic [7:0]    length_high;
  logic [15:0]   length;
  logic [15:0]   remaining;
  logic          payload_done;
  logic [6:0]    byte_index;
  logic [7:0]    checksum;
  logic          count_high_match;
  logic          count_match;
  logic [7:0]    word_address;
  logic [7:0]    coverage;
  logic          coverage_full;

  // byte decode
  logic [1:0] tag;
  logic [7:0] data;
  logic       header_byte;
  logic       payload_byte;
  logic       closing_byte;
  logic       reserved_byte;
  logic       in_packet;

  assign tag = config_word[9:8];
  assign data = config_word[7:0];
  assign header_byte = config_valid & (tag == TAG_HEADER);
  assign payload_byte = config_valid & (tag == TAG_PAYLOAD);
  assign closing_byte = config_valid & (tag == TAG_CLOSING);
  assign reserved_byte = config_valid & (tag == TAG_RESERVED);
  assign in_packet = state != PACKET_IDLE;

  // header checks on the last header byte
  logic [15:0] length_in;
  logic        weights_header_good;
  logic        settings_header_good;
  logic        header_last;
  logic        header_good;

  assign length_in = {length_high, data};
  assign weights_header_good = type_weights & address_in_set & (data[5:0] == 6'd0)
                             & (length_in[15:6] != 10'd0)
                             & (length_in[15:6] <= {2'b00, address_room});
  assign settings_header_good = type_settings & address_high_zero & (address_low == 8'd0)
                              & (length_in == SETTINGS_LENGTH);
  assign header_last = (state == PACKET_HEADER) & (header_count == 3'd4) & header_byte;
  assign header_good = weights_header_good | settings_header_good;

  // payload and close
  logic       payload_accept;
  logic       payload_extra;
  logic       word_complete;
  logic [7:0] checksum_final;
  logic       close_byte;
  logic       close_good;

  assign payload_accept = (state == PACKET_PAYLOAD) & payload_byte & ~payload_done;
  assign payload_extra = (state == PACKET_PAYLOAD) & payload_byte & payload_done;
  assign word_complete = payload_accept & type_weights & (byte_index[5:0] == 6'd63);
  assign checksum_final = checksum + data;
  assign close_byte = (state == PACKET_CLOSING) & (closing_count == 2'd2) & closing_byte;
  assign close_good = close_byte & count_match & payload_done & (checksum_final == 8'd0);

  // failures of a packet in progress
  logic packet_fail;
  logic packet_restart;

  assign packet_restart = header_byte & ((state == PACKET_PAYLOAD) | (state == PACKET_CLOSING));
  assign packet_fail = in_packet
                     & (config_cut
                        | reserved_byte
                        | ((state == PACKET_HEADER) & (payload_byte | closing_byte))
                        | (header_last & ~header_good)
                        | payload_extra
                        | ((state == PACKET_CLOSING) & payload_byte)
                        | packet_restart
                        | (close_byte & ~close_good));

  // packet parser
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= PACKET_IDLE;
      header_count <= '0;
      closing_count <= '0;
      type_weights <= 1'b0;
      type_settings <= 1'b0;
      address_high_zero <= 1'b0;
      address_low <= '0;
      address_room <= '0;
      address_in_set <= 1'b0;
      length_high <= '0;
      length <= '0;
      remaining <= '0;
      payload_done <= 1'b0;
      byte_index <= '0;
      checksum <= '0;
      count_high_match <= 1'b0;
      count_match <= 1'b0;
      word_address <= '0;
    end else if (config_cut) begin
      state <= PACKET_IDLE;
    end else if (header_byte && (state != PACKET_HEADER)) begin
      // first header byte, also after a packet that this byte has failed
      state <= PACKET_HEADER;
      header_count <= 3'd1;
      type_weights <= data == TYPE_WEIGHTS;
      type_settings <= data == TYPE_SETTINGS;
      checksum <= data;
    end else if (packet_fail) begin
      state <= PACKET_IDLE;
    end else if (state == PACKET_HEADER && header_byte) begin
      header_count <= header_count + 3'd1;
      checksum <= checksum + data;
      case (header_count)
        3'd1: begin
          address_high_zero <= data == 8'd0;
        end
        3'd2: begin
          address_low <= data;
          address_room <= SET_WORDS - data;
          address_in_set <= address_high_zero & (data < SET_WORDS);
          word_address <= data;
        end
        3'd3: begin
          length_high <= data;
        end
        default: begin
          length <= length_in;
          remaining <= length_in;
          payload_done <= length_in == 16'd0;
          byte_index <= '0;
          state <= PACKET_PAYLOAD;
        end
      endcase
    end else if (payload_accept) begin
      remaining <= remaining - 16'd1;
      payload_done <= remaining == 16'd1;
      byte_index <= byte_index + 7'd1;
      checksum <= checksum + data;
      if (word_complete) begin
        word_address <= word_address + 8'd1;
      end
    end else if (state == PACKET_PAYLOAD && closing_byte) begin
      count_high_match <= data == length[15:8];
      closing_count <= 2'd1;
      state <= PACKET_CLOSING;
    end else if (state == PACKET_CLOSING && closing_byte) begin
      if (closing_count == 2'd1) begin
        count_match <= count_high_match & (data == length[7:0]);
        closing_count <= 2'd2;
      end else begin
        state <= PACKET_IDLE;
      end
    end
  end

  // outcome, applied a cycle after the closing byte
  logic       outcome_valid;
  logic       outcome_good;
  logic       outcome_weights;
  logic [7:0] outcome_address;
  logic [7:0] outcome_words;

  always_ff @(posedge clk) begin
    if (reset) begin
      outcome_valid <= 1'b0;
      outcome_good <= 1'b0;
      outcome_weights <= 1'b0;
      outcome_address <= '0;
      outcome_words <= '0;
      settings_close_good <= 1'b0;
    end else begin
      outcome_valid <= packet_fail | close_good;
      outcome_good <= close_good;
      outcome_weights <= type_weights;
      outcome_address <= address_low;
      outcome_words <= length[13:6];
      settings_close_good <= close_good & type_settings;
    end
  end

  // coverage pointer and weights-valid
  logic [7:0] coverage_next;

  always_comb begin
    if (!outcome_good) begin
      coverage_next = '0;
    end else if (outcome_address == coverage) begin
      coverage_next = coverage + outcome_words;
    end else if (outcome_address == 8'd0) begin
      coverage_next = outcome_words;
    end else begin
      coverage_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coverage <= '0;
      coverage_full <= 1'b0;
    end else begin
      if (outcome_valid && outcome_weights) begin
        coverage <= coverage_next;
      end

      if (word_complete) begin
        coverage_full <= 1'b0;
      end else if (outcome_valid && outcome_weights && outcome_good && coverage_next >= SET_WORDS) begin
        coverage_full <= 1'b1;
      end
    end
  end

  // the last word may still be waiting for the store when its packet closes
  assign weights_valid = coverage_full & ~weight_write_request;

  // settings bytes
  always_ff @(posedge clk) begin
    if (reset) begin
      settings_write <= 1'b0;
      settings_index <= '0;
      settings_byte <= '0;
    end else begin
      settings_write <= payload_accept & type_settings;
      settings_index <= byte_index;
      settings_byte <= data;
    end
  end

  // weight word assembly
  logic         assembly_clk;
  logic         hold_clk;
  logic [503:0] assembly;
  logic [511:0] assembly_shifted;

  // the first 63 bytes wait here and the 64th goes straight into the held word
  assign assembly_shifted = {data, assembly};

  clock_gate u_assembly_gate (
    .clk        (clk),
    .enable     (payload_accept & type_weights),
    .reset      (reset),
    .test_enable(test_enable),
    .gated_clk  (assembly_clk)
  );

  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (word_complete),
    .reset      (reset),
    .test_enable(test_enable),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge assembly_clk) begin
    if (reset) begin
      assembly <= '0;
    end else begin
      assembly <= assembly_shifted[511:8];
    end
  end

  always_ff @(posedge hold_clk) begin
    if (reset) begin
      weight_write_data <= '0;
      weight_write_address <= '0;
    end else begin
      weight_write_data <= assembly_shifted;
      weight_write_address <= word_address;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_write_request <= 1'b0;
    end else if (word_complete) begin
      weight_write_request <= 1'b1;
    end else if (weight_write_ack) begin
      weight_write_request <= 1'b0;
    end
  end

  // a word can only complete 64 bytes after the last one, well after its acknowledge
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(word_complete && weight_write_request && !weight_write_ack));
    end
  end

endmodule
