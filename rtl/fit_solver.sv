module fit_solver (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         sums_valid,
  output logic         sums_taken,
  input  logic [1:0]   sums_tag,
  input  logic [3:0]   sums_flags,
  input  logic [17:0]  pupil_count,
  input  logic [17:0]  boundary_count,
  input  logic [8:0]   boundary_rows,
  input  logic [8:0]   reference_x,
  input  logic [8:0]   reference_y,
  input  logic [839:0] pupil_sums,
  input  logic [17:0]  iris_count,
  input  logic [26:0]  iris_sum_x,
  input  logic [26:0]  iris_sum_y,
  input  logic [35:0]  iris_sum_xx,
  input  logic [35:0]  iris_sum_xy,
  input  logic [35:0]  iris_sum_yy,
  input  logic [7:0]   glint_used,
  input  logic [143:0] glint_count,
  input  logic [215:0] glint_sum_x,
  input  logic [215:0] glint_sum_y,
  input  logic [7:0]   glint_overflow,

  output logic [1:0]   fit_tag,
  input  logic [9:0]   fit_width,
  input  logic [8:0]   fit_height,
  input  logic [17:0]  fit_blink_threshold,
  input  logic [15:0]  fit_min_points,
  input  logic [15:0]  fit_min_rows,
  input  logic [31:0]  fit_pivot_floor,
  input  logic [383:0] fit_coefficients,
  input  logic [15:0]  fit_frame_number,
  input  logic         fit_weights_invalid,
  input  logic         fit_settings_stale,

  output logic         result_valid,
  output logic [383:0] result_words
);

  // sequencer states
  typedef enum logic [2:0] {
    IDLE,
    INTAKE,
    READ_A,
    READ_B,
    ISSUE,
    WAIT
  } state_t;

  // operations, as in fit_microcode
  localparam logic [3:0] END = 4'd0;
  localparam logic [3:0] ADD = 4'd1;
  localparam logic [3:0] SUB = 4'd2;
  localparam logic [3:0] MUL = 4'd3;
  localparam logic [3:0] DIV = 4'd4;
  localparam logic [3:0] MOV = 4'd5;
  localparam logic [3:0] REQUIRE_GT = 4'd6;
  localparam logic [3:0] REQUIRE_NOT_GT = 4'd7;

  state_t state;
  logic   busy;

  assign busy = state != IDLE;

  // clock gate, open while a frame is in work or a pulse must fall
  logic solver_clk;
  logic clock_enable;

  assign clock_enable = sums_valid | busy | result_valid;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .reset      (reset),
    .test_enable(test_enable),
    .gated_clk  (solver_clk)
  );

  // frame capture
  logic        accept;
  logic        cut;
  logic [3:0]  frame_flags;
  logic [17:0] frame_pupil_count;
  logic [17:0] frame_boundary_count;
  logic [8:0]  frame_boundary_rows;
  logic [7:0]  frame_glint_used;
  logic [7:0]  frame_glint_overflow;
  logic        frame_iris_present;
  logic        input_cut;

  assign accept = sums_valid && !busy;
  assign input_cut = sums_flags[0] | sums_flags[1];
  assign cut = frame_flags[0] | frame_flags[1];

  // a cut frame keeps its flags and drops every statistic
  always_ff @(posedge solver_clk) begin
    if (reset) begin
      fit_tag <= 2'd0;
      frame_flags <= 4'd0;
      frame_pupil_count <= 18'd0;
      frame_boundary_count <= 18'd0;
      frame_boundary_rows <= 9'd0;
      frame_glint_used <= 8'd0;
      frame_glint_overflow <= 8'd0;
      frame_iris_present <= 1'b0;
    end else if (accept) begin
      fit_tag <= sums_tag;
      frame_flags <= {sums_flags[3] & !input_cut, sums_flags[2:0]};
      frame_pupil_count <= input_cut ? 18'd0 : pupil_count;
      frame_boundary_count <= input_cut ? 18'd0 : boundary_count;
      frame_boundary_rows <= input_cut ? 9'd0 : boundary_rows;
      frame_glint_used <= input_cut ? 8'd0 : glint_used;
      frame_glint_overflow <= input_cut ? 8'd0 : glint_overflow;
      frame_iris_present <= !input_cut && (iris_count != 18'd0);
    end
  end

  // intake of the sums
  logic        intake_copied;
  logic        intake_done;
  logic        intake_write;
  logic [5:0]  intake_address;
  logic [31:0] intake_data;

  fit_intake u_intake (
    .clk          (solver_clk),
    .reset        (reset),
    .start        (accept),
    .pupil_sums   (pupil_sums),
    .reference_x  (reference_x),
    .reference_y  (reference_y),
    .iris_count   (iris_count),
    .iris_sum_x   (iris_sum_x),
    .iris_sum_y   (iris_sum_y),
    .iris_sum_xx  (iris_sum_xx),
    .iris_sum_xy  (iris_sum_xy),
    .iris_sum_yy  (iris_sum_yy),
    .glint_used   (glint_used),
    .glint_count  (glint_count),
    .glint_sum_x  (glint_sum_x),
    .glint_sum_y  (glint_sum_y),
    .fit_width    (fit_width),
    .fit_height   (fit_height),
    .copied       (intake_copied),
    .done         (intake_done),
    .write_enable (intake_write),
    .write_address(intake_address),
    .write_data   (intake_data)
  );

  assign sums_taken = intake_copied;

  // program
  logic [7:0]  pc;
  logic [7:0]  fetch_address;
  logic [28:0] fetched;
  logic [28:0] instruction;
  logic [3:0]  operation;
  logic [4:0]  condition;
  logic [5:0]  destination;
  logic [6:0]  source_a;
  logic [6:0]  source_b;

  assign fetch_address = (state == INTAKE) ? 8'd0 : pc + 8'd1;

  fit_microcode u_microcode (
    .address    (fetch_address),
    .instruction(fetched)
  );

  assign operation = instruction[28:25];
  assign condition = instruction[24:20];
  assign destination = instruction[19:14];
  assign source_a = instruction[13:7];
  assign source_b = instruction[6:0];

  // frame conditions
  logic blink;
  logic fit_failed;
  logic glint_present;
  logic condition_true;
  logic selected;

  assign glint_present = frame_glint_used != 8'd0;

  always_comb begin
    case (condition[3:0])
      4'd1: selected = !fit_failed;
      4'd2: selected = frame_iris_present;
      4'd3: selected = glint_present;
      4'd4: selected = !fit_failed && glint_present;
      4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15: selected = frame_glint_used[condition[2:0]];
      default: selected = 1'b1;
    endcase
  end

  assign condition_true = selected ^ condition[4];

  // operand read
  logic [5:0]  read_address;
  logic [31:0] register_data;
  logic [31:0] external_data;
  logic [31:0] source_data;
  logic        source_clamped;
  logic [6:0]  source;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  assign source = (state == READ_A) ? source_a : source_b;
  assign read_address = source[5:0];

  always_comb begin
    case (source[4:0])
      5'd1: external_data = 32'h3f800000;
      5'd2: external_data = 32'h40000000;
      5'd3: external_data = 32'h40800000;
      5'd16: external_data = fit_pivot_floor;
      default: external_data = 32'h00000000;
    endcase
    for (int i = 0; i < 12; i++) begin
      if (source[4:0] == 5'(4 + i)) begin
        external_data = fit_coefficients[32*i +: 32];
      end
    end
  end

  // only the settings can hold an infinity or NaN, which is read as the largest finite value
  assign source_clamped = source[6] && (external_data[30:23] == 8'hff);

  always_comb begin
    if (!source[6]) begin
      source_data = register_data;
    end else if (source_clamped) begin
      source_data = {external_data[31], 31'h7f7fffff};
    end else begin
      source_data = external_data;
    end
  end

  // arithmetic
  logic        add_start;
  logic        multiply_start;
  logic        divide_start;
  logic        add_valid;
  logic        multiply_valid;
  logic        divide_valid;
  logic [31:0] add_result;
  logic [31:0] multiply_result;
  logic [31:0] divide_result;
  logic        add_saturated;
  logic        multiply_saturated;
  logic        divide_saturated;

  assign add_start = (state == ISSUE) && ((operation == ADD) || (operation == SUB));
  assign multiply_start = (state == ISSUE) && (operation == MUL);
  assign divide_start = (state == ISSUE) && (operation == DIV);

  fp_add u_add (
    .clk      (solver_clk),
    .reset    (reset),
    .in_valid (add_start),
    .a        (operand_a),
    .b        (operand_b),
    .out_valid(add_valid),
    .result   (add_result),
    .saturated(add_saturated)
  );

  fp_mul u_mul (
    .clk      (solver_clk),
    .reset    (reset),
    .in_valid (multiply_start),
    .a        (operand_a),
    .b        (operand_b),
    .out_valid(multiply_valid),
    .result   (multiply_result),
    .saturated(multiply_saturated)
  );

  fp_div u_div (
    .clk      (solver_clk),
    .reset    (reset),
    .in_valid (divide_start),
    .a        (operand_a),
    .b        (operand_b),
    .out_valid(divide_valid),
    .result   (divide_result),
    .saturated(divide_saturated)
  );

  // comparison for the fit checks, with both zeros equal
  logic        a_zero;
  logic        b_zero;
  logic        a_negative;
  logic        b_negative;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        greater;

  assign a_zero = operand_a[30:23] == 8'd0;
  assign b_zero = operand_b[30:23] == 8'd0;
  assign a_negative = operand_a[31] & !a_zero;
  assign b_negative = operand_b[31] & !b_zero;
  assign a_magnitude = a_zero ? 31'd0 : operand_a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : operand_b[30:0];

  always_comb begin
    case ({a_negative, b_negative})
      2'b00: greater = a_magnitude > b_magnitude;
      2'b01: greater = 1'b1;
      2'b11: greater = a_magnitude < b_magnitude;
      default: greater = 1'b0;
    endcase
  end

  // write-back
  logic        unit_valid;
  logic [31:0] unit_result;
  logic        unit_saturated;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [31:0] write_data;

  assign unit_valid = add_valid | multiply_valid | divide_valid;
  assign unit_result = divide_valid ? divide_result : (multiply_valid ? multiply_result : add_result);
  assign unit_saturated = (add_valid & add_saturated) | (multiply_valid & multiply_saturated) | (divide_valid & divide_saturated);

  always_comb begin
    write_enable = 1'b0;
    write_address = destination;
    write_data = unit_result;
    if (state == INTAKE) begin
      write_enable = intake_write;
      write_address = intake_address;
      write_data = intake_data;
    end else if (state == READ_B && operation == MOV) begin
      write_enable = 1'b1;
      write_data = operand_a;
    end else if (state == WAIT) begin
      write_enable = unit_valid;
    end
  end

  logic [287:0] result_entries;

  fit_regfile u_regfile (
    .clk           (solver_clk),
    .reset         (reset),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_data     (register_data),
    .result_entries(result_entries)
  );

  // sequencer
  logic fp_saturated;
  logic checks_failed;

  assign checks_failed = ({2'b00, frame_boundary_count} < {4'd0, fit_min_points}) || ({7'd0, frame_boundary_rows} < fit_min_rows);

  always_ff @(posedge solver_clk) begin
    if (reset) begin
      state <= IDLE;
      pc <= 8'd0;
      instruction <= 29'd0;
      operand_a <= 32'd0;
      operand_b <= 32'd0;
      blink <= 1'b0;
      fit_failed <= 1'b0;
      fp_saturated <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= INTAKE;
          end
        end

        INTAKE: begin
          if (intake_done) begin
            state <= READ_A;
            pc <= 8'd0;
            instruction <= fetched;
            blink <= !cut && (frame_pupil_count < fit_blink_threshold);
            fit_failed <= cut || (frame_pupil_count < fit_blink_threshold) || checks_failed;
            fp_saturated <= 1'b0;
          end
        end

        READ_A: begin
          operand_a <= source_data;
          if (operation == END) begin
            state <= IDLE;
            result_valid <= 1'b1;
          end else if (condition_true) begin
            fp_saturated <= fp_saturated | source_clamped;
            state <= READ_B;
          end else begin
            pc <= fetch_address;
            instruction <= fetched;
          end
        end

        READ_B: begin
          operand_b <= (operation == SUB) ? {~source_data[31], source_data[30:0]} : source_data;
          fp_saturated <= fp_saturated | source_clamped;
          if (operation == MOV) begin
            state <= READ_A;
            pc <= fetch_address;
            instruction <= fetched;
          end else begin
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (operation == REQUIRE_GT || operation == REQUIRE_NOT_GT) begin
            if (greater == (operation == REQUIRE_NOT_GT)) begin
              fit_failed <= 1'b1;
            end
            state <= READ_A;
            pc <= fetch_address;
            instruction <= fetched;
          end else begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (unit_valid) begin
            fp_saturated <= fp_saturated | unit_saturated;
            state <= READ_A;
            pc <= fetch_address;
            instruction <= fetched;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // result words
  logic [15:0] status;
  logic [3:0]  slots_used;

  always_comb begin
    slots_used = 4'd0;
    for (int i = 0; i < 8; i++) begin
      slots_used = slots_used + {3'd0, frame_glint_used[i]};
    end
  end

  always_comb begin
    status = 16'd0;
    status[0] = blink;
    status[1] = fit_failed;
    status[2] = !cut && !glint_present;
    status[3] = frame_flags[0];
    status[4] = frame_flags[1];
    status[5] = fit_weights_invalid;
    status[6] = frame_flags[2];
    status[7] = fit_settings_stale;
    status[9] = frame_flags[3];
    status[11] = fp_saturated;
  end

  assign result_words[31:0] = {fit_frame_number, status};
  assign result_words[319:32] = result_entries;
  assign result_words[351:320] = {8'd0, frame_glint_overflow, 12'd0, slots_used};
  assign result_words[383:352] = {5'd0, frame_boundary_rows, frame_pupil_count};

  // an offer stays until the intake has copied it and falls in the cycle after the copy; the next offer
  // follows the statistics unit's next frame end, which the intake's length keeps out of the intake
  logic offer_copied;

  always @(posedge clk) begin
    if (reset || (state != INTAKE)) begin
      offer_copied <= 1'b0;
    end else if (intake_copied) begin
      offer_copied <= 1'b1;
    end
    if (!reset) begin
      assert (!(intake_copied && !sums_valid))
        else $error("sums offer withdrawn before the intake copied it");
      assert (!(state == INTAKE && sums_valid && offer_copied))
        else $error("sums offered again during the intake");
    end
  end

endmodule
