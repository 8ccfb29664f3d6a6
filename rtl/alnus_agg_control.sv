module alnus_agg_control #(
  parameter CONTEXTS = 32,
  parameter HALF_LINES = 8,
  parameter QUEUE_LINES = 8
) (
  input clk,
  input reset,
  // classify register
  input line_valid,
  input [CONTEXTS-1:0] line_select,
  input [5:0] line_node,
  input [7:0] line_rank,
  input line_close,
  input [511:0] line_data,
  output hold,
  // write queues, timebase and builder
  input [1:0][QUEUE_LINES-1:0] queue_level,
  input [8:0] age_time,
  input [7:0] age_limit,
  input [1:0] taken,
  // stage register
  output logic [1:0] stage_write,
  output [7:0] stage_address,
  output logic stage_generation,
  output logic [511:0] stage_data,
  output [5:0] slot_row,
  output [63:0] slot_data,
  output [63:0] slot_mask,
  // flush queue heads
  output [1:0] head_valid,
  output [1:0][5:0] head_node,
  output logic [1:0][3:0] head_count,
  output logic [1:0][7:0] head_presence,
  output logic [1:0] head_generation,
  output head_older,
  // gate requests and counter events
  output busy,
  output [1:0] bank_busy,
  output logic event_hold,
  output logic event_age_close
);

  localparam [7:0] LINE_STRIDE = 8'(HALF_LINES);
  localparam [5:0] LAST_CONTEXT = 6'(CONTEXTS - 1);

  // context outputs
  logic [CONTEXTS-1:0] context_hold;
  logic [CONTEXTS-1:0][1:0] context_write;
  logic [CONTEXTS-1:0][1:0] context_open;
  logic [CONTEXTS-1:0][1:0] context_line_close;
  logic [CONTEXTS-1:0][3:0] context_index;
  logic [CONTEXTS-1:0][3:0] context_offset;
  logic [CONTEXTS-1:0] context_generation;
  logic [CONTEXTS-1:0][1:0] context_filling;
  logic [CONTEXTS-1:0][8:0] context_stamp;
  logic [CONTEXTS-1:0] context_overdue;
  logic [1:0][CONTEXTS-1:0] waiting_by_group;
  logic [1:0][CONTEXTS-1:0] generation_by_group;
  logic [1:0][CONTEXTS-1:0][3:0] count_by_group;
  logic [1:0][CONTEXTS-1:0][7:0] presence_by_group;
  logic [CONTEXTS-1:0][1:0] context_taken;

  // selected and visited context
  logic [1:0] queue_room;
  logic last_open_group;
  logic [1:0] selected_write;
  logic [1:0] selected_open;
  logic [1:0] selected_close;
  logic [1:0] visited_close;
  logic [3:0] selected_index;
  logic [3:0] selected_offset;
  logic selected_generation;

  // age scanner
  logic [CONTEXTS-1:0] age_visit;
  logic [5:0] age_visit_index;
  logic [8:0] visit_stamp;
  logic visit_was_overdue;
  logic [1:0] visit_filling;
  logic visit_selected;
  logic any_filling;
  logic any_young;
  logic [8:0] visit_age;
  logic visit_overdue;
  logic visit_expired;
  logic age_enabled;
  logic [8:0] timebase;
  logic [7:0] limit;
  logic limit_set;
  logic [1:0] age_closed;
  logic [1:0] stage_close_next;

  // stage register
  logic [1:0] stage_close_line;
  logic [1:0] stage_close_age;
  logic [5:0] stage_node;
  logic [5:0] stage_age_node;
  logic [3:0] stage_line;
  logic [3:0] stage_offset;
  logic [7:0] stage_rank;
  logic [3:0] slot_length;
  logic [7:0] slot_byte;
  logic stage_close_any;

  // flush queues
  logic [7:0] close_order;
  logic [1:0][CONTEXTS-1:0] entry_valid;
  logic [1:0][CONTEXTS-1:0][5:0] entry_node;
  logic [1:0][CONTEXTS-1:0][7:0] entry_order;
  logic [1:0][CONTEXTS-1:0] shifted_valid;
  logic [1:0][CONTEXTS-1:0][13:0] shifted_entry;
  logic [1:0][CONTEXTS-1:0] first_free;
  logic [1:0][CONTEXTS-1:0] load_first;
  logic [1:0][CONTEXTS-1:0] load_second;
  logic [1:0][13:0] push_first;
  logic [1:0][13:0] push_second;
  logic [1:0] push_any;
  logic [1:0] push_both;
  logic [1:0][CONTEXTS-1:0] head_select;
  logic [1:0] head_waiting;
  logic [7:0] order_difference;

  // write queue room, counting the line in the stage register
  assign queue_room[0] = stage_write[0] ? ~queue_level[0][QUEUE_LINES-2] : ~queue_level[0][QUEUE_LINES-1];
  assign queue_room[1] = stage_write[1] ? ~queue_level[1][QUEUE_LINES-2] : ~queue_level[1][QUEUE_LINES-1];

  // contexts
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    assign context_taken[index] = taken & {head_select[1][index], head_select[0][index]};

    alnus_agg_context #(
      .HALF_LINES(HALF_LINES)
    ) u_context (
      .clk(clk),
      .reset(reset),
      .line_select(line_select[index]),
      .line_rank(line_rank),
      .line_close(line_close),
      .queue_room(queue_room),
      .last_open_group(last_open_group),
      .visit_select(age_visit[index]),
      .visit_expired(visit_expired),
      .visit_overdue(visit_overdue),
      .half_taken(context_taken[index]),
      .age_time(timebase),
      .hold(context_hold[index]),
      .write_half(context_write[index]),
      .open_half(context_open[index]),
      .line_path_close(context_line_close[index]),
      .line_index(context_index[index]),
      .slot_offset(context_offset[index]),
      .line_generation(context_generation[index]),
      .filling(context_filling[index]),
      .age_stamp(context_stamp[index]),
      .age_overdue(context_overdue[index]),
      .waiting({waiting_by_group[1][index], waiting_by_group[0][index]}),
      .generation({generation_by_group[1][index], generation_by_group[0][index]}),
      .fill_count({count_by_group[1][index], count_by_group[0][index]}),
      .presence({presence_by_group[1][index], presence_by_group[0][index]})
    );
  end

  assign hold = |context_hold;

  // one-hot multiplexers into the stage register
  always_comb begin
    selected_write = 2'b00;
    selected_open = 2'b00;
    selected_close = 2'b00;
    selected_index = 4'd0;
    selected_offset = 4'd0;
    selected_generation = 1'b0;
    for (int index = 0; index < CONTEXTS; index++) begin
      selected_write |= context_write[index];
      selected_open |= context_open[index];
      selected_close |= context_line_close[index] & {2{line_select[index]}};
      selected_index |= context_index[index] & {4{line_select[index]}};
      selected_offset |= context_offset[index] & {4{line_select[index]}};
      selected_generation |= context_generation[index] & line_select[index];
    end
  end

  // age scanner
  always_comb begin
    visit_stamp = 9'd0;
    visit_was_overdue = 1'b0;
    visit_filling = 2'b00;
    visit_selected = 1'b0;
    any_filling = 1'b0;
    any_young = 1'b0;
    for (int index = 0; index < CONTEXTS; index++) begin
      visit_stamp |= context_stamp[index] & {9{age_visit[index]}};
      visit_was_overdue |= context_overdue[index] & age_visit[index];
      visit_filling |= context_filling[index] & {2{age_visit[index]}};
      visit_selected |= age_visit[index] & line_select[index];
      any_filling |= |context_filling[index];
      any_young |= |context_filling[index] & ~context_overdue[index];
    end
  end

  // Local copies of the timebase and the limit keep the wires from the register file out of the
  // age check. The gate request reads the limit itself, so a limit written while the gate is off
  // still opens it.
  always_ff @(posedge clk) begin
    timebase <= age_time;
    limit <= age_limit;
    limit_set <= age_enabled;
  end

  assign age_enabled = age_limit != 8'd0;
  assign visit_age = timebase - visit_stamp;
  assign visit_overdue = visit_age[8];
  assign visit_expired = |visit_filling & limit_set & (visit_was_overdue | visit_overdue | visit_age[7:0] >= limit);

  // The visited context closes its filling half by itself. Only the stage register entries are
  // formed here, so the late expiry signal passes no multiplexer of all contexts.
  assign age_closed = visit_filling & {2{visit_expired}};
  assign stage_close_next = selected_close | (age_closed & {2{visit_selected}});
  assign visited_close = age_closed & {2{~visit_selected}};

  always_ff @(posedge clk) begin
    if (reset) begin
      age_visit <= CONTEXTS'(1);
      age_visit_index <= 6'd0;
    end
    else begin
      age_visit <= {age_visit[CONTEXTS-2:0], age_visit[CONTEXTS-1]};
      age_visit_index <= age_visit_index == LAST_CONTEXT ? 6'd0 : age_visit_index + 6'd1;
    end
  end

  // stage register
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_write <= 2'b00;
      stage_close_line <= 2'b00;
      stage_close_age <= 2'b00;
      last_open_group <= 1'b1;
      event_hold <= 1'b0;
      event_age_close <= 1'b0;
    end
    else begin
      stage_write <= selected_write;
      stage_close_line <= stage_close_next;
      stage_close_age <= visited_close;
      event_hold <= hold;
      event_age_close <= visit_expired;
      if (|selected_open) begin
        last_open_group <= selected_open[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      stage_node <= line_node;
      stage_line <= selected_index;
      stage_offset <= selected_offset;
      stage_generation <= selected_generation;
      stage_rank <= line_rank;
      stage_data <= line_data;
    end
  end

  always_ff @(posedge clk) begin
    if (|visit_filling) begin
      stage_age_node <= age_visit_index;
    end
  end

  // staging address and header slot
  assign stage_address = {2'b00, stage_node} * LINE_STRIDE + {4'd0, stage_line};
  assign slot_length = stage_line + 4'd1 - stage_offset;
  assign slot_byte = {slot_length, stage_offset};
  assign slot_row = stage_node;
  assign slot_data = {8{slot_byte}};

  for (genvar rank = 0; rank < 8; rank++) begin : g_slot_mask
    assign slot_mask[8*rank +: 8] = {8{stage_rank[rank]}};
  end

  // close order across the two flush queues
  assign stage_close_any = |{stage_close_line, stage_close_age};

  always_ff @(posedge clk) begin
    if (reset) begin
      close_order <= 8'd0;
    end
    else if (stage_close_any) begin
      close_order <= close_order + 8'd1;
    end
  end

  // flush queues, head at entry 0, two pushes a cycle
  // The builder's select pops the head one cycle late, which is safe because no message is
  // selected in the cycle after a select.
  for (genvar group = 0; group < 2; group++) begin : g_flush_queue
    assign push_any[group] = stage_close_line[group] | stage_close_age[group];
    assign push_both[group] = stage_close_line[group] & stage_close_age[group];
    assign push_first[group] = stage_close_line[group] ? {stage_node, close_order} : {stage_age_node, close_order};
    assign push_second[group] = {stage_age_node, close_order};

    for (genvar entry = 0; entry < CONTEXTS; entry++) begin : g_entry
      if (entry == CONTEXTS - 1) begin : g_tail
        assign shifted_valid[group][entry] = entry_valid[group][entry] & ~taken[group];
        assign shifted_entry[group][entry] = {entry_node[group][entry], entry_order[group][entry]};
      end
      else begin : g_body
        assign shifted_valid[group][entry] = taken[group] ? entry_valid[group][entry+1] : entry_valid[group][entry];
        assign shifted_entry[group][entry] = taken[group] ? {entry_node[group][entry+1], entry_order[group][entry+1]} : {entry_node[group][entry], entry_order[group][entry]};
      end

      if (entry == 0) begin : g_first
        assign first_free[group][entry] = ~shifted_valid[group][entry];
        assign load_second[group][entry] = 1'b0;
      end
      else begin : g_next
        assign first_free[group][entry] = ~shifted_valid[group][entry] & shifted_valid[group][entry-1];
        assign load_second[group][entry] = push_both[group] & first_free[group][entry-1];
      end

      assign load_first[group][entry] = push_any[group] & first_free[group][entry];

      always_ff @(posedge clk) begin
        if (reset) begin
          entry_valid[group][entry] <= 1'b0;
        end
        else begin
          entry_valid[group][entry] <= shifted_valid[group][entry] | load_first[group][entry] | load_second[group][entry];
        end
      end

      always_ff @(posedge clk) begin
        if (load_first[group][entry]) begin
          {entry_node[group][entry], entry_order[group][entry]} <= push_first[group];
        end
        else if (load_second[group][entry]) begin
          {entry_node[group][entry], entry_order[group][entry]} <= push_second[group];
        end
        else if (taken[group]) begin
          {entry_node[group][entry], entry_order[group][entry]} <= shifted_entry[group][entry];
        end
      end
    end

    // head against its context's flops
    for (genvar index = 0; index < CONTEXTS; index++) begin : g_head_decode
      assign head_select[group][index] = entry_node[group][0] == 6'(index);
    end

    always_comb begin
      head_waiting[group] = 1'b0;
      head_count[group] = 4'd0;
      head_presence[group] = 8'd0;
      head_generation[group] = 1'b0;
      for (int index = 0; index < CONTEXTS; index++) begin
        head_waiting[group] |= waiting_by_group[group][index] & head_select[group][index];
        head_count[group] |= count_by_group[group][index] & {4{head_select[group][index]}};
        head_presence[group] |= presence_by_group[group][index] & {8{head_select[group][index]}};
        head_generation[group] |= generation_by_group[group][index] & head_select[group][index];
      end
    end

    assign head_valid[group] = entry_valid[group][0] & ~head_waiting[group];
    assign head_node[group] = entry_node[group][0];
  end

  // The group 1 head is older only if it closed in an earlier cycle, so heads closed together go
  // to group 0. The 8-bit order holds while the two heads are fewer than 128 closes apart.
  assign order_difference = entry_order[1][0] - entry_order[0][0];
  assign head_older = order_difference[7];

  // regional gate requests
  // A filling half keeps the gate open until it is overdue, also with age closes off, so that the
  // scanner sees its age before the stamp difference wraps.
  assign busy = |stage_write | stage_close_any | entry_valid[0][0] | entry_valid[1][0] | (any_filling & age_enabled) | any_young;
  assign bank_busy[0] = line_valid | stage_write[0] | stage_close_line[0] | stage_close_age[0] | entry_valid[0][0];
  assign bank_busy[1] = line_valid | stage_write[1] | stage_close_line[1] | stage_close_age[1] | entry_valid[1][0];

endmodule
