module cnn_memories
  import et_pkg::*, cnn_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // raw store, owned by the stem feed
  input  logic         raw_enable,
  input  logic         raw_write,
  input  logic [7:0]   raw_address,
  input  logic [63:0]  raw_write_data,
  output logic [63:0]  raw_read_data,

  // result writes, never refused
  input  logic         row_write_valid,
  input  logic [3:0]   row_write_macro,
  input  logic [7:0]   row_write_address,
  input  logic [255:0] row_write_data,

  // operand reads, data three cycles after the grant
  input  logic         row_read_valid,
  input  logic [3:0]   row_read_macro,
  input  logic [7:0]   row_read_address,
  output logic         row_read_grant,
  output logic [255:0] row_read_data,

  // configuration writes
  input  logic         config_write_request,
  input  logic [7:0]   config_write_address,
  input  logic [511:0] config_write_data,
  output logic         config_write_ack,

  // argmax reads of the logit rows
  input  logic         logit_read_request,
  input  logic [4:0]   logit_read_address,
  output logic         logit_read_grant,
  output logic         logit_read_data_valid,

  // weight and parameter reads
  input  logic         weight_read_valid,
  input  logic [7:0]   weight_read_address,
  output logic         weight_read_grant,
  output logic [511:0] weight_read_data
);

  // row store arbitration
  logic [8:0] row_write_hit;
  logic [8:0] row_read_hit;
  logic [8:0] row_enable;
  logic [8:0] row_write;
  logic [7:0] row_address [9];
  logic [8:0] row_enable_q;
  logic [8:0] row_write_q;
  logic [7:0] row_address_q [9];

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      row_write_hit[m] = row_write_valid && (row_write_macro == 4'(m));
      row_read_hit[m] = row_read_valid && (row_read_macro == 4'(m));
    end
  end

  assign row_read_grant = row_read_valid && !((row_read_macro <= MACRO_L3C) && row_write_hit[row_read_macro]);

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      row_enable[m] = row_write_hit[m] || row_read_hit[m];
      row_write[m] = row_write_hit[m];
      row_address[m] = row_write_hit[m] ? row_write_address : row_read_address;
    end
  end

  // one register stage in front of every row macro, so that each macro is
  // driven from flops that can be placed beside it
  logic [63:0]  l1a_write_data;
  logic [63:0]  l1b_write_data;
  logic [127:0] skipa_write_data;
  logic [127:0] skipb_write_data;
  logic [127:0] l2a_write_data;
  logic [127:0] l2b_write_data;
  logic [255:0] l3a_write_data;
  logic [255:0] l3b_write_data;
  logic [255:0] l3c_write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_enable_q <= '0;
      row_write_q <= '0;
      for (int m = 0; m < 9; m++) begin
        row_address_q[m] <= '0;
      end
    end else begin
      row_enable_q <= row_enable;
      row_write_q <= row_write;
      for (int m = 0; m < 9; m++) begin
        row_address_q[m] <= row_address[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l1a_write_data <= '0;
      l1b_write_data <= '0;
      skipa_write_data <= '0;
      skipb_write_data <= '0;
      l2a_write_data <= '0;
      l2b_write_data <= '0;
      l3a_write_data <= '0;
      l3b_write_data <= '0;
      l3c_write_data <= '0;
    end else begin
      l1a_write_data <= row_write_data[63:0];
      l1b_write_data <= row_write_data[63:0];
      skipa_write_data <= row_write_data[127:0];
      skipb_write_data <= row_write_data[127:0];
      l2a_write_data <= row_write_data[127:0];
      l2b_write_data <= row_write_data[127:0];
      l3a_write_data <= row_write_data;
      l3b_write_data <= row_write_data;
      l3c_write_data <= row_write_data;
    end
  end

  // macros
  logic [63:0]  l1a_read_data;
  logic [63:0]  l1b_read_data;
  logic [127:0] skipa_read_data;
  logic [127:0] skipb_read_data;
  logic [127:0] l2a_read_data;
  logic [127:0] l2b_read_data;
  logic [255:0] l3a_read_data;
  logic [255:0] l3b_read_data;
  logic [255:0] l3c_read_data;
  logic [255:0] wgta_read_data;
  logic [255:0] wgtb_read_data;

  sram_256x64 u_raw (
    .clk       (clk),
    .enable    (raw_enable),
    .write     (raw_write),
    .address   (raw_address),
    .write_data(raw_write_data),
    .read_data (raw_read_data)
  );

  sram_256x64 u_l1a (
    .clk       (clk),
    .enable    (row_enable_q[0]),
    .write     (row_write_q[0]),
    .address   (row_address_q[0]),
    .write_data(l1a_write_data),
    .read_data (l1a_read_data)
  );

  sram_256x64 u_l1b (
    .clk       (clk),
    .enable    (row_enable_q[1]),
    .write     (row_write_q[1]),
    .address   (row_address_q[1]),
    .write_data(l1b_write_data),
    .read_data (l1b_read_data)
  );

  sram_256x128 u_skipa (
    .clk       (clk),
    .enable    (row_enable_q[2]),
    .write     (row_write_q[2]),
    .address   (row_address_q[2]),
    .write_data(skipa_write_data),
    .read_data (skipa_read_data)
  );

  sram_256x128 u_skipb (
    .clk       (clk),
    .enable    (row_enable_q[3]),
    .write     (row_write_q[3]),
    .address   (row_address_q[3]),
    .write_data(skipb_write_data),
    .read_data (skipb_read_data)
  );

  sram_256x128 u_l2a (
    .clk       (clk),
    .enable    (row_enable_q[4]),
    .write     (row_write_q[4]),
    .address   (row_address_q[4]),
    .write_data(l2a_write_data),
    .read_data (l2a_read_data)
  );

  sram_256x128 u_l2b (
    .clk       (clk),
    .enable    (row_enable_q[5]),
    .write     (row_write_q[5]),
    .address   (row_address_q[5]),
    .write_data(l2b_write_data),
    .read_data (l2b_read_data)
  );

  sram_64x256 u_l3a (
    .clk       (clk),
    .enable    (row_enable_q[6]),
    .write     (row_write_q[6]),
    .address   (row_address_q[6][5:0]),
    .write_data(l3a_write_data),
    .read_data (l3a_read_data)
  );

  sram_64x256 u_l3b (
    .clk       (clk),
    .enable    (row_enable_q[7]),
    .write     (row_write_q[7]),
    .address   (row_address_q[7][5:0]),
    .write_data(l3b_write_data),
    .read_data (l3b_read_data)
  );

  sram_64x256 u_l3c (
    .clk       (clk),
    .enable    (row_enable_q[8]),
    .write     (row_write_q[8]),
    .address   (row_address_q[8][5:0]),
    .write_data(l3c_write_data),
    .read_data (l3c_read_data)
  );

  // operand read data, selected into its own register away from the window
  logic [3:0] read_macro_q;
  logic [3:0] read_macro_qq;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_macro_q <= '0;
      read_macro_qq <= '0;
      row_read_data <= '0;
    end else begin
      if (row_read_grant) begin
        read_macro_q <= row_read_macro;
      end
      read_macro_qq <= read_macro_q;
      case (read_macro_qq)
        MACRO_L1A: row_read_data <= {192'd0, l1a_read_data};
        MACRO_L1B: row_read_data <= {192'd0, l1b_read_data};
        MACRO_SKIPA: row_read_data <= {128'd0, skipa_read_data};
        MACRO_SKIPB: row_read_data <= {128'd0, skipb_read_data};
        MACRO_L2A: row_read_data <= {128'd0, l2a_read_data};
        MACRO_L2B: row_read_data <= {128'd0, l2b_read_data};
        MACRO_L3A: row_read_data <= l3a_read_data;
        MACRO_L3B: row_read_data <= l3b_read_data;
        default: row_read_data <= l3c_read_data;
      endcase
    end
  end

  // weight store: logit writes, then logit reads, configuration writes and own reads
  logic       logit_write_a;
  logic       logit_write_b;
  logic       logit_write;
  logic       config_write;
  logic       wgta_enable;
  logic       wgtb_enable;
  logic [7:0] wgta_address;
  logic [7:0] wgtb_address;
  logic [7:0] weight_address;
  logic [255:0] wgta_write_data;
  logic [255:0] wgtb_write_data;

  assign logit_write_a = row_write_valid && (row_write_macro == MACRO_WGTA);
  assign logit_write_b = row_write_valid && (row_write_macro == MACRO_WGTB);
  assign logit_write = logit_write_a || logit_write_b;
  assign logit_read_grant = logit_read_request && !logit_write;
  assign config_write = config_write_request && !logit_write && !logit_read_request;
  assign weight_read_grant = weight_read_valid && !logit_write && !logit_read_request && !config_write_request;
  assign config_write_ack = config_write;

  always_comb begin
    if (logit_read_request) begin
      weight_address = 8'd224 + {3'd0, logit_read_address};
    end else if (config_write_request) begin
      weight_address = config_write_address;
    end else begin
      weight_address = weight_read_address;
    end
  end

  assign wgta_enable = logit_write_a || (!logit_write && (logit_read_request || config_write_request || weight_read_valid));
  assign wgtb_enable = logit_write_b || (!logit_write && (logit_read_request || config_write_request || weight_read_valid));
  assign wgta_address = logit_write ? row_write_address : weight_address;
  assign wgtb_address = logit_write ? row_write_address : weight_address;
  assign wgta_write_data = logit_write ? row_write_data : config_write_data[255:0];
  assign wgtb_write_data = logit_write ? row_write_data : config_write_data[511:256];

  sram_256x256 u_wgta (
    .clk       (clk),
    .enable    (wgta_enable),
    .write     (logit_write_a || config_write),
    .address   (wgta_address),
    .write_data(wgta_write_data),
    .read_data (wgta_read_data)
  );

  sram_256x256 u_wgtb (
    .clk       (clk),
    .enable    (wgtb_enable),
    .write     (logit_write_b || config_write),
    .address   (wgtb_address),
    .write_data(wgtb_write_data),
    .read_data (wgtb_read_data)
  );

  assign weight_read_data = {wgtb_read_data, wgta_read_data};

  always_ff @(posedge clk) begin
    if (reset) begin
      logit_read_data_valid <= 1'b0;
    end else begin
      logit_read_data_valid <= logit_read_grant;
    end
  end

endmodule
