module async_fifo (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write_valid,
  input  logic [13:0] write_word,
  input  logic        read_clk,
  input  logic        read_reset,
  output logic        read_valid,
  output logic [13:0] read_word,
  input  logic        read_pop,
  output logic        overflow_event,
  output logic        pixel_reset_event
);

  // write side state
  logic [13:0] memory [16];
  logic [4:0]  write_binary;
  logic [4:0]  write_gray;
  logic        pixel_request;
  logic        core_ack;
  logic        overflow_flag;
  logic        overflow_pending;

  // read side state
  logic [4:0]  read_binary;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_copy;
  logic        pixel_ack;
  logic        pixel_request_seen;
  logic        core_pending;
  logic        core_request;
  logic        overflow_ack;

  // synchronized copies
  logic [4:0]  read_gray_sync;
  logic        pixel_ack_sync;
  logic        core_request_sync;
  logic        overflow_ack_sync;
  logic [4:0]  write_gray_sync;
  logic        pixel_request_sync;
  logic        core_ack_sync;
  logic        overflow_flag_sync;

  // core to pixel crossings
  sync_2ff #(.WIDTH(5)) u_read_gray_sync (
    .clk     (write_clk),
    .clear   (1'b0),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  sync_2ff u_pixel_ack_sync (
    .clk     (write_clk),
    .clear   (1'b0),
    .async_in(pixel_ack),
    .sync_out(pixel_ack_sync)
  );

  sync_2ff u_core_request_sync (
    .clk     (write_clk),
    .clear   (1'b0),
    .async_in(core_request),
    .sync_out(core_request_sync)
  );

  sync_2ff u_overflow_ack_sync (
    .clk     (write_clk),
    .clear   (1'b0),
    .async_in(overflow_ack),
    .sync_out(overflow_ack_sync)
  );

  // pixel to core crossings
  sync_2ff #(.WIDTH(5)) u_write_gray_sync (
    .clk     (read_clk),
    .clear   (1'b0),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  sync_2ff u_pixel_request_sync (
    .clk     (read_clk),
    .clear   (1'b0),
    .async_in(pixel_request),
    .sync_out(pixel_request_sync)
  );

  sync_2ff u_core_ack_sync (
    .clk     (read_clk),
    .clear   (1'b0),
    .async_in(core_ack),
    .sync_out(core_ack_sync)
  );

  sync_2ff u_overflow_flag_sync (
    .clk     (read_clk),
    .clear   (1'b0),
    .async_in(overflow_flag),
    .sync_out(overflow_flag_sync)
  );

  // write side hold and flags
  logic       write_hold;
  logic [4:0] read_gray_copy;
  logic       write_full;
  logic       write_accept;
  logic       write_drop;
  logic [4:0] write_binary_next;
  logic       overflow_raise;

  assign write_hold = pixel_request | core_request_sync | core_ack;
  assign read_gray_copy = write_hold ? 5'd0 : read_gray_sync;
  assign write_full = write_gray == {~read_gray_copy[4:3], read_gray_copy[2:0]};
  assign write_accept = write_valid & ~write_hold & ~write_full;
  assign write_drop = write_valid & ~write_hold & write_full;
  assign write_binary_next = write_binary + 5'd1;
  assign overflow_raise = overflow_pending & ~overflow_flag & ~overflow_ack_sync & ~write_hold;

  // pixel reset handshake: the request is up from reset until the core side has cleared
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      pixel_request <= 1'b1;
    end else if (pixel_ack_sync) begin
      pixel_request <= 1'b0;
    end
  end

  // core reset handshake: acknowledge only once the write pointer has been zero for a cycle
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_request_sync & (write_gray == 5'd0);
    end
  end

  // write pointer
  always_ff @(posedge write_clk) begin
    if (write_reset || write_hold) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // storage
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      for (int i = 0; i < 16; i++) begin
        memory[i] <= '0;
      end
    end else if (write_accept) begin
      memory[write_binary[3:0]] <= write_word;
    end
  end

  // four-phase overflow report, safe at any pixel clock rate
  always_ff @(posedge write_clk) begin
    if (write_reset || write_hold) begin
      overflow_pending <= 1'b0;
    end else begin
      overflow_pending <= write_drop | (overflow_pending & ~overflow_raise);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      overflow_flag <= 1'b0;
    end else if (overflow_raise) begin
      overflow_flag <= 1'b1;
    end else if (overflow_ack_sync) begin
      overflow_flag <= 1'b0;
    end
  end

  // read side hold
  logic       read_hold;
  logic       read_empty;
  logic       read_load;
  logic [4:0] read_binary_next;

  assign read_hold = core_pending | pixel_request_sync | pixel_ack;
  assign read_empty = read_gray == write_gray_copy;
  assign read_load = ~read_empty & (~read_valid | read_pop) & ~read_hold;
  assign read_binary_next = read_binary + 5'd1;

  // pixel reset handshake, core side
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      pixel_ack <= 1'b0;
      pixel_request_seen <= 1'b0;
      pixel_reset_event <= 1'b0;
    end else begin
      pixel_ack <= pixel_request_sync & (read_gray == 5'd0);
      pixel_request_seen <= pixel_request_sync;
      pixel_reset_event <= pixel_request_sync & ~pixel_request_seen;
    end
  end

  // core reset handshake: the request is raised only while the old acknowledge is low
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      core_pending <= 1'b1;
      core_request <= 1'b0;
    end else if (core_request && core_ack_sync) begin
      core_pending <= 1'b0;
      core_request <= 1'b0;
    end else if (core_pending && !core_ack_sync) begin
      core_request <= 1'b1;
    end
  end

  // the copy trails its synchronizer by one cycle because a pixel reset clears the pointer
  // and raises its request on the same edge, and the request has to win
  always_ff @(posedge read_clk) begin
    if (read_reset || read_hold) begin
      write_gray_copy <= '0;
    end else begin
      write_gray_copy <= write_gray_sync;
    end
  end

  // read pointer and output register
  always_ff @(posedge read_clk) begin
    if (read_reset || read_hold) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (read_load) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      read_valid <= 1'b1;
    end else if (read_pop) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_word <= '0;
    end else if (read_load) begin
      read_word <= memory[read_binary[3:0]];
    end
  end

  // overflow report, core side
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      overflow_ack <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      overflow_ack <= overflow_flag_sync;
      overflow_event <= overflow_flag_sync & ~overflow_ack & ~read_hold;
    end
  end

  // checks
  always @(posedge read_clk) begin
    if (!read_reset) begin
      assert (!(read_pop && !read_valid));
    end
  end

endmodule
