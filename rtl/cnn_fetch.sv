module cnn_fetch
  import et_pkg::*, cnn_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  pass_t        pass_queue [4],
  input  logic [2:0]   queue_tail,

  // row store reads, skip reads first
  output logic         read_valid,
  output logic [3:0]   read_macro,
  output logic [7:0]   read_address,
  input  logic         read_grant,

  // window fills
  input  logic         next_valid,
  input  logic         current_valid,
  input  logic         tap_end_pending,
  output logic         fill_valid,
  output logic         fill_zero,
  output logic         fill_stem,
  output logic [2:0]   fill_block,
  output logic [1:0]   fill_source,
  output logic [2:0]   fill_count,
  output logic         fill_done,
  input  logic         fill_accept,

  // stem columns
  output logic         stem_consume,
  output logic         stem_consume_first,
  output logic [2:0]   stem_consume_positions,

  // skip fills
  input  logic         skip_valid,
  output logic         skip_fill_valid,
  output logic [1:0]   skip_fill_block,
  output logic         skip_fill_source,
  output logic [1:0]   skip_fill_count,
  output logic         skip_fill_done,

  output logic [6:0]   depthwise_fetched
);

  localparam int BLOCKS = LANES / 8;

  // window requests for the pass at the head
  logic [2:0] head;
  logic [1:0] ky;
  logic [1:0] kx;
  logic [2:0] request;
  pass_t      pass;
  logic       available;
  logic [1:0] head_next;
  logic [2:0] tail;

  // head pass register. a new entry counts one cycle late, because it is
  // written in the same cycle as the tail moves
  always_ff @(posedge clk) begin
    if (reset) begin
      pass <= '0;
      tail <= '0;
    end else begin
      pass <= pass_queue[head_next];
      tail <= queue_tail;
    end
  end

  assign available = head != tail;

  logic [2:0]  shift;
  logic [11:0] bytes;
  logic [11:0] pass_end;
  logic [8:0]  first_position;
  logic [8:0]  last_position;
  logic [3:0]  slots;
  logic [1:0]  first_block;

  assign shift = log2_cout(pass.layer);
  assign bytes = row_bytes(pass.layer, pass.w16);
  assign pass_end = (({1'b0, pass.f0} + 12'(LANES)) < bytes) ? {1'b0, pass.f0} + 12'(LANES) : bytes;
  assign first_position = 9'({1'b0, pass.f0} >> shift);
  assign last_position = 9'((pass_end - 12'd1) >> shift);
  assign slots = 4'(last_position - first_position + 9'd1);
  assign first_block = (shift == 3'd5) ? pass.f0[4:3] : 2'd0;

  // the next request is planned one cycle ahead into flops, from the state
  // that follows the next issue, so the grant only selects between held and
  // planned values. a new pass or a refused landing costs one cycle to plan
  // from the restored state
  typedef struct packed {
    logic       stem;
    logic       zero;
    logic [3:0] macro;
    logic [7:0] address;
    logic [2:0] block;
    logic [1:0] source;
    logic [2:0] count;
    logic       last_request;
    logic       last_tap;
    logic       depthwise_clear;
    logic       depthwise_set;
  } plan_t;

  plan_t      plan;
  plan_t      planned;
  logic       ready;
  logic [1:0] plan_ky;
  logic [1:0] plan_kx;
  logic [2:0] plan_request;

  always_comb begin
    plan_ky = ky;
    plan_kx = kx;
    plan_request = request;
    if (ready) begin
      if (!planned.last_request) begin
        plan_request = request + 3'd1;
      end else begin
        plan_request = '0;
        if (kx == 2'd2) begin
          plan_kx = '0;
          plan_ky = ky + 2'd1;
        end else begin
          plan_kx = kx + 2'd1;
        end
      end
    end
  end

  logic [3:0]  store;
  logic [4:0]  offset;
  ring_place_t located;
  logic        zero_row;
  logic signed [10:0] position;
  logic [2:0]  requests;

  always_comb begin
    store = pass.in_store0;
    offset = pass.offset0;
    zero_row = pass.in_zero[0];
    if (plan_ky == 2'd1) begin
      store = pass.in_store1;
      offset = pass.offset1;
      zero_row = pass.in_zero[1];
    end else if (plan_ky == 2'd2) begin
      store = pass.in_store2;
      offset = pass.offset2;
      zero_row = pass.in_zero[2];
    end
    plan.stem = 1'b0;
    position = 11'(first_position) + 11'(plan_request);
    plan.block = 3'(plan_request) << 2;
    plan.source = 2'd0;
    plan.count = 3'd4;
    requests = slots[2:0];
    plan.last_tap = 1'b1;
    case (pass.layer)
      LAYER_STEM: begin
        plan.stem = 1'b1;
        requests = 3'd1;
      end
      LAYER_ENC2, LAYER_ENC3: begin
        position = 11'({first_position, 1'b0}) + 11'({plan_request, 1'b0}) - 11'sd1 + 11'(plan_kx);
        plan.count = (pass.layer == LAYER_ENC2) ? 3'd1 : 3'd2;
        plan.last_tap = (plan_ky == 2'd2) && (plan_kx == 2'd2);
      end
      LAYER_MID_DW: begin
        position = 11'(first_position) - 11'sd1 + 11'(plan_kx) + 11'(plan_request);
        if (plan_request == 3'd0) begin
          plan.block = 3'd0;
          plan.source = first_block;
          plan.count = (3'd4 - 3'(first_block) < 3'(BLOCKS)) ? 3'd4 - 3'(first_block) : 3'(BLOCKS);
        end else begin
          plan.block = 3'd4 - 3'(first_block);
          plan.count = 3'(BLOCKS) - (3'd4 - 3'(first_block));
        end
        requests = (3'd4 - 3'(first_block) < 3'(BLOCKS)) ? 3'd2 : 3'd1;
        plan.last_tap = (plan_ky == 2'd2) && (plan_kx == 2'd2);
      end
      LAYER_DEC2: begin
        position = 11'(first_position + 9'(plan_request)) >>> 1;
      end
      LAYER_DEC1: begin
        position = 11'(first_position + 9'(plan_request)) >>> 1;
        plan.block = 3'(plan_request) << 1;
        plan.count = 3'd2;
      end
      LAYER_HEAD: begin
        position = 11'(first_position) + 11'({plan_request, 1'b0});
        plan.block = 3'(plan_request) << 1;
        plan.count = 3'd2;
        requests = 3'((slots + 4'd1) >> 1);
      end
      default: begin
      end
    endcase
    plan.zero = zero_row || (position < 0) ||
                ((pass.layer == LAYER_MID_DW) && (position >= 11'(row_positions(pass.layer, pass.w16))));
    located.store = store;
    located.position = 8'(position);
    if (store < STORE_L2_0) begin
      located = ring_locate(store, offset, 8'(position));
    end
    plan.macro = store_macro(located.store);
    if (store_paired(located.store)) begin
      plan.address = store_base(located.store) + {1'b0, located.position[7:1]};
      if (pass.layer != LAYER_HEAD) begin
        plan.source = {1'b0, located.position[0]};
      end
    end else begin
      plan.address = store_base(located.store) + located.position;
    end
    plan.last_request = plan_request == requests - 3'd1;
    plan.depthwise_clear = (pass.layer == LAYER_MID_DW) && pass.first && (plan_ky == 2'd0) && (plan_kx == 2'd0) && (plan_request == 3'd0);
    plan.depthwise_set = (pass.layer == LAYER_MID_DW) && plan.last_request && plan.last_tap;
  end

  // requests land in order three cycles after issue. only the first landing
  // of a tap can find the next buffer full. a refused landing drops the
  // younger requests, and the fetch restarts from it. a stem request waits
  // for an empty next buffer, so the stem feed shifts on a flop
  typedef struct packed {
    logic       valid;
    logic       zero;
    logic       stem;
    logic [2:0] block;
    logic [1:0] source;
    logic [2:0] count;
    logic       done;
    logic       pass_first;
    logic [2:0] positions;
    logic       depthwise_clear;
    logic       depthwise_set;
    logic [6:0] depthwise_value;
    logic [2:0] head;
    logic [1:0] ky;
    logic [1:0] kx;
    logic [2:0] request;
  } landing_t;

  landing_t landing [3];
  landing_t issued;
  logic     issue_request;
  logic     memory_request;
  logic     window_grant;
  logic     done_in_flight;
  logic     empty_ahead;
  logic     room;
  logic     accepted;
  logic     refused;
  logic     pass_done;

  assign done_in_flight = (landing[0].valid && landing[0].done) ||
                          (landing[1].valid && landing[1].done) ||
                          (landing[2].valid && landing[2].done);
  assign empty_ahead = !next_valid && !done_in_flight;
  assign room = planned.stem ? empty_ahead : empty_ahead || !current_valid || tap_end_pending;
  assign memory_request = available && ready && room && !planned.stem && !planned.zero;
  assign issue_request = available && ready && room && (planned.stem || planned.zero || window_grant);
  assign accepted = landing[2].valid && fill_accept;
  assign refused = landing[2].valid && !fill_accept;
  assign pass_done = planned.last_request && planned.last_tap;

  always_comb begin
    issued.valid = 1'b1;
    issued.zero = planned.zero;
    issued.stem = planned.stem;
    issued.block = planned.block;
    issued.source = planned.source;
    issued.count = planned.count;
    issued.done = planned.last_request;
    issued.pass_first = pass.first;
    issued.positions = slots[2:0];
    issued.depthwise_clear = planned.depthwise_clear;
    issued.depthwise_set = planned.depthwise_set;
    issued.depthwise_value = pass.last ? 7'h7f : 7'(pass_end >> 5);
    issued.head = head;
    issued.ky = ky;
    issued.kx = kx;
    issued.request = request;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      landing[0] <= '0;
      landing[1] <= '0;
      landing[2] <= '0;
    end else begin
      landing[0] <= (issue_request && !refused) ? issued : '0;
      landing[1] <= refused ? '0 : landing[0];
      landing[2] <= refused ? '0 : landing[1];
    end
  end

  assign fill_valid = landing[2].valid;
  assign fill_zero = landing[2].zero;
  assign fill_stem = landing[2].stem;
  assign fill_block = landing[2].block;
  assign fill_source = landing[2].source;
  assign fill_count = landing[2].count;
  assign fill_done = landing[2].done;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      ky <= '0;
      kx <= '0;
      request <= '0;
      ready <= 1'b0;
      planned <= '0;
    end else if (refused) begin
      head <= landing[2].head;
      ky <= landing[2].ky;
      kx <= landing[2].kx;
      request <= landing[2].request;
      ready <= 1'b0;
    end else if (issue_request) begin
      if (pass_done) begin
        head <= head + 3'd1;
        ky <= '0;
        kx <= '0;
        request <= '0;
        ready <= 1'b0;
      end else begin
        ky <= plan_ky;
        kx <= plan_kx;
        request <= plan_request;
        planned <= plan;
      end
    end else if (!ready) begin
      // plan again every cycle until the head pass is available, because
      // the pass register can still change before then
      planned <= plan;
      ready <= available;
    end
  end

  always_comb begin
    head_next = head[1:0];
    if (refused) begin
      head_next = landing[2].head[1:0];
    end else if (issue_request && pass_done) begin
      head_next = head[1:0] + 2'd1;
    end
  end

  assign stem_consume = landing[2].valid && landing[2].stem;
  assign stem_consume_first = landing[2].pass_first;
  assign stem_consume_positions = landing[2].positions;

  // depthwise progress for the one-position-late writes
  always_ff @(posedge clk) begin
    if (reset) begin
      depthwise_fetched <= '0;
    end else if (accepted) begin
      if (landing[2].depthwise_clear) begin
        depthwise_fetched <= '0;
      end
      if (landing[2].depthwise_set) begin
        depthwise_fetched <= landing[2].depthwise_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && refused) begin
      refused_only_at_tap_start: assert (landing[2].request == 3'd0);
      stem_never_refused: assert (!landing[2].stem);
    end
  end

  // skip reads for the pass at the skip head
  logic [2:0] skip_head;
  logic [2:0] skip_index;
  pass_t      skip_pass;
  logic       skip_available;
  logic       skip_needed;
  logic [8:0] skip_blocks;
  logic [8:0] skip_first;
  logic [8:0] skip_flat;
  logic       skip_pairs;
  logic [1:0] skip_count;
  logic       skip_last;
  logic [7:0] skip_address;
  logic       skip_request;
  logic       skip_granted;
  logic [2:0] skip_landing;
  logic [2:0] skip_done_landing;
  logic [1:0] skip_block_landing [3];
  logic       skip_source_landing [3];
  logic [1:0] skip_count_landing [3];
  logic [11:0] skip_bytes;
  ring_place_t skip_located;

  logic [2:0] skip_head_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      skip_pass <= '0;
    end else begin
      skip_pass <= pass_queue[skip_head_next[1:0]];
    end
  end

  assign skip_available = skip_head != tail;
  assign skip_needed = layer_has_skip(skip_pass.layer);
  assign skip_bytes = row_bytes(skip_pass.layer, skip_pass.w16);
  assign skip_first = 9'(skip_pass.f0 >> 3);
  assign skip_blocks = ((skip_bytes[11:3] - skip_first) < 9'(BLOCKS)) ? skip_bytes[11:3] - skip_first : 9'(BLOCKS);
  assign skip_flat = skip_first + 9'(skip_index);

  // the sequencer gives a skip pass the ring slot of its first position, and
  // its two or four positions never straddle two slots, so the carry out of
  // this sum is dropped and the store choice stays off the read grant's path
  always_comb begin
    skip_located.store = skip_pass.skip_store;
    skip_located.position = skip_flat[7:0];
    if (skip_pass.skip_store < STORE_L2_0) begin
      skip_located.position = {skip_pass.offset0, 3'd0} + skip_flat[7:0];
    end
  end

  assign skip_pairs = skip_located.store >= 4'd2;

  always_comb begin
    skip_count = 2'd1;
    if (skip_pairs && !skip_flat[0] && (9'(skip_index) + 9'd1 < skip_blocks)) begin
      skip_count = 2'd2;
    end
    skip_address = store_base(skip_located.store) +
                   (skip_pairs ? {1'b0, skip_located.position[7:1]} : skip_located.position);
    skip_last = 9'(skip_index) + 9'(skip_count) >= skip_blocks;
  end

  // reads of one pass may follow back to back, but the next pass waits
  // until the last one has landed and its values are released
  assign skip_request = skip_available && skip_needed && !skip_valid && (skip_done_landing == 3'd0);
  assign skip_granted = skip_request && read_grant;
  assign skip_head_next = ((skip_available && !skip_needed) || (skip_granted && skip_last)) ? skip_head + 3'd1 : skip_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      skip_head <= '0;
      skip_index <= '0;
      skip_landing <= '0;
      skip_done_landing <= '0;
      for (int i = 0; i < 3; i++) begin
        skip_block_landing[i] <= '0;
        skip_source_landing[i] <= 1'b0;
        skip_count_landing[i] <= '0;
      end
    end else begin
      skip_head <= skip_head_next;
      skip_landing <= {skip_landing[1:0], skip_granted};
      skip_done_landing <= {skip_done_landing[1:0], skip_granted && skip_last};
      skip_block_landing[0] <= skip_index[1:0];
      skip_source_landing[0] <= skip_pairs && skip_flat[0];
      skip_count_landing[0] <= skip_count;
      for (int i = 1; i < 3; i++) begin
        skip_block_landing[i] <= skip_block_landing[i-1];
        skip_source_landing[i] <= skip_source_landing[i-1];
        skip_count_landing[i] <= skip_count_landing[i-1];
      end
      if (skip_granted) begin
        if (skip_last) begin
          skip_index <= '0;
        end else begin
          skip_index <= skip_index + 3'(skip_count);
        end
      end
    end
  end

  assign skip_fill_valid = skip_landing[2];
  assign skip_fill_block = skip_block_landing[2];
  assign skip_fill_source = skip_source_landing[2];
  assign skip_fill_count = skip_count_landing[2];
  assign skip_fill_done = skip_done_landing[2];

  // row store port
  always_comb begin
    read_valid = skip_request || memory_request;
    if (skip_request) begin
      read_macro = store_macro(skip_located.store);
      read_address = skip_address;
    end else begin
      read_macro = planned.macro;
      read_address = planned.address;
    end
  end

  assign window_grant = !skip_request && read_grant;

endmodule
