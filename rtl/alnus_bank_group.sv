module alnus_bank_group #(
  parameter HALF_LINES = 8,
  parameter QUEUE_LINES = 8
) (
  input clk,
  input reset,
  // stage register
  input push,
  input [7:0] push_address,
  input push_generation,
  input [511:0] push_data,
  // flush start and output credit
  input select,
  input [5:0] select_node,
  input [3:0] select_count,
  input select_generation,
  input room,
  // flush reads to the builder
  output read_issue,
  output read_last,
  output logic [511:0] channel_data,
  // queue load as a thermometer code, and the gate request
  output logic [QUEUE_LINES-1:0] queue_level,
  output busy
);

  localparam [7:0] LINE_STRIDE = 8'(HALF_LINES);

  // write queue
  logic [QUEUE_LINES-1:0] entry_valid;
  logic [QUEUE_LINES-1:0][7:0] entry_address;
  logic [QUEUE_LINES-1:0] entry_generation;
  logic [QUEUE_LINES-1:0][511:0] entry_data;
  logic [QUEUE_LINES-1:0] queue_tail;
  logic [QUEUE_LINES-1:0] queue_head;
  logic [QUEUE_LINES-1:0] queue_next;
  logic [7:0] next_address;
  logic next_generation;
  logic [511:0] next_data;

  // head copies
  logic head_load;
  logic head_from_push;
  logic [7:0] head_address;
  logic head_generation;
  logic [3:0][7:0] slice_address;
  logic [3:0][127:0] slice_data;

  // flush read
  logic flush_active;
  logic flush_generation;
  logic [7:0] flush_address;
  logic [7:0] flush_end;
  logic [3:0] flush_left;
  logic [7:0] select_base;
  logic line_pending;
  logic head_blocked;
  logic write_grant;
  logic read_done;

  // macros
  logic macro_enable;
  logic [3:0][7:0] macro_address;
  logic [511:0] read_data;

  // entry after the queue head and pending lines of the flushing half
  assign queue_next = {queue_head[QUEUE_LINES-2:0], queue_head[QUEUE_LINES-1]};

  always_comb begin
    next_address = 8'd0;
    next_generation = 1'b0;
    next_data = 512'd0;
    line_pending = 1'b0;
    for (int entry = 0; entry < QUEUE_LINES; entry++) begin
      next_address |= entry_address[entry] & {8{queue_next[entry]}};
      next_generation |= entry_generation[entry] & queue_next[entry];
      next_data |= entry_data[entry] & {512{queue_next[entry]}};
      line_pending |= entry_valid[entry] & (entry_address[entry] == flush_address) & (entry_generation[entry] == flush_generation);
    end
  end

  // group port: the flush read first, then the queue head
  assign read_issue = flush_active & ~line_pending & room;
  assign read_last = read_issue & (flush_left == 4'd1);
  assign head_blocked = flush_active & (head_generation != flush_generation) & (head_address >= flush_address) & (head_address <= flush_end);
  assign write_grant = queue_level[0] & ~head_blocked & ~read_issue;
  assign macro_enable = read_issue | write_grant;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice_address
    assign macro_address[slice] = read_issue ? flush_address : slice_address[slice];
  end

  // write queue state
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      queue_tail <= QUEUE_LINES'(1);
      queue_head <= QUEUE_LINES'(1);
      queue_level <= '0;
    end
    else begin
      entry_valid <= (entry_valid & ~(queue_head & {QUEUE_LINES{write_grant}})) | (queue_tail & {QUEUE_LINES{push}});
      if (push) begin
        queue_tail <= {queue_tail[QUEUE_LINES-2:0], queue_tail[QUEUE_LINES-1]};
      end
      if (write_grant) begin
        queue_head <= {queue_head[QUEUE_LINES-2:0], queue_head[QUEUE_LINES-1]};
      end
      if (push & ~write_grant) begin
        queue_level <= {queue_level[QUEUE_LINES-2:0], 1'b1};
      end
      else if (write_grant & ~push) begin
        queue_level <= {1'b0, queue_level[QUEUE_LINES-1:1]};
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_LINES; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push & queue_tail[entry]) begin
        entry_address[entry] <= push_address;
        entry_generation[entry] <= push_generation;
        entry_data[entry] <= push_data;
      end
    end
  end

  // head copies
  // the queue head's address and line are held in registers, loaded as the head moves on or
  // as a line enters an empty queue, so that the macro pins are driven from flops and not
  // through the head select; each macro has its own address and data copy in its channel,
  // and synthesis must keep the four address copies apart
  assign head_from_push = push & (~queue_level[0] | (|(queue_tail & queue_next)));
  assign head_load = write_grant | (push & ~queue_level[0]);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_address <= head_from_push ? push_address : next_address;
      head_generation <= head_from_push ? push_generation : next_generation;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_head_copy
    always_ff @(posedge clk) begin
      if (head_load) begin
        slice_address[slice] <= head_from_push ? push_address : next_address;
        slice_data[slice] <= head_from_push ? push_data[128*slice +: 128] : next_data[128*slice +: 128];
      end
    end
  end

  // flush read state
  assign select_base = {2'b00, select_node} * LINE_STRIDE;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_active <= 1'b0;
      read_done <= 1'b0;
    end
    else begin
      flush_active <= select | (flush_active & ~read_last);
      read_done <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      flush_address <= select_base;
      flush_end <= select_base + LINE_STRIDE - 8'd1;
      flush_generation <= select_generation;
      flush_left <= select_count;
    end
    else if (read_issue) begin
      flush_address <= flush_address + 8'd1;
      flush_left <= flush_left - 4'd1;
    end
  end

  // macros, one 512-bit line per address
  alnus_sram_256x128 u_slice0 (
    .clk(clk),
    .ce(macro_enable),
    .we(write_grant),
    .addr(macro_address[0]),
    .wdata(slice_data[0]),
    .rdata(read_data[127:0])
  );

  alnus_sram_256x128 u_slice1 (
    .clk(clk),
    .ce(macro_enable),
    .we(write_grant),
    .addr(macro_address[1]),
    .wdata(slice_data[1]),
    .rdata(read_data[255:128])
  );

  alnus_sram_256x128 u_slice2 (
    .clk(clk),
    .ce(macro_enable),
    .we(write_grant),
    .addr(macro_address[2]),
    .wdata(slice_data[2]),
    .rdata(read_data[383:256])
  );

  alnus_sram_256x128 u_slice3 (
    .clk(clk),
    .ce(macro_enable),
    .we(write_grant),
    .addr(macro_address[3]),
    .wdata(slice_data[3]),
    .rdata(read_data[511:384])
  );

  // channel register
  always_ff @(posedge clk) begin
    if (read_done) begin
      channel_data <= read_data;
    end
  end

  assign busy = queue_level[0] | flush_active;

endmodule
