module alnus_agg_context #(
  parameter HALF_LINES = 8
) (
  input clk,
  input reset,
  // update stage
  input line_select,
  input [7:0] line_rank,
  input line_close,
  input [1:0] queue_room,
  input last_open_group,
  // age scanner and builder
  input visit_select,
  input visit_expired,
  input visit_overdue,
  input [1:0] half_taken,
  input [8:0] age_time,
  // decision and stage register inputs
  output hold,
  output [1:0] write_half,
  output [1:0] open_half,
  output [1:0] line_path_close,
  output [3:0] line_index,
  output [3:0] slot_offset,
  output line_generation,
  // half state for the scanner and the flush queue heads
  output logic [1:0] filling,
  output logic [8:0] age_stamp,
  output logic age_overdue,
  output logic [1:0] waiting,
  output logic [1:0] generation,
  output logic [1:0][3:0] fill_count,
  output logic [1:0][7:0] presence
);

  localparam [3:0] LAST_INDEX = 4'(HALF_LINES - 1);

  logic [1:0] closed;
  logic [7:0] last_rank;
  logic [3:0] run_start;

  logic same_rank;
  logic [1:0] rank_present;
  logic [1:0] conflict;
  logic [1:0] continuing;
  logic [1:0] free;
  logic need_open;
  logic [1:0] open_choice;
  logic [1:0] target;
  logic accept;
  logic write;
  logic [1:0] last_line;
  logic full;
  logic extend;
  logic [1:0] line_close_half;
  logic [1:0] conflict_close;
  logic [1:0] age_close;
  logic [1:0] close_half;
  logic [1:0] other_held;
  logic [1:0] other_closing_first;
  logic [1:0] other_taken;
  logic [1:0] waiting_next;

  // line against this context's own flops
  assign same_rank = |(last_rank & line_rank);
  assign rank_present[0] = |(presence[0] & line_rank);
  assign rank_present[1] = |(presence[1] & line_rank);
  assign conflict = filling & rank_present & {2{~same_rank}};
  assign continuing = filling & ~conflict;

  // a half taken by the builder in this cycle is free for this line
  assign free = ~filling & (~closed | half_taken);
  assign need_open = ~|continuing;
  assign open_choice[0] = free[0] & (~free[1] | last_open_group);
  assign open_choice[1] = free[1] & (~free[0] | ~last_open_group);
  assign target = continuing | (open_choice & {2{need_open}});

  // hold decision
  assign accept = |(target & queue_room);
  assign write = line_select & accept;
  assign hold = line_select & ~accept;
  assign write_half = target & {2{write}};
  assign open_half = write_half & {2{need_open}};

  // line position and slot
  assign last_line[0] = fill_count[0] == LAST_INDEX;
  assign last_line[1] = fill_count[1] == LAST_INDEX;
  assign full = |(continuing & last_line);
  assign line_index = (fill_count[0] & {4{continuing[0]}}) | (fill_count[1] & {4{continuing[1]}});
  assign extend = |(continuing & rank_present);
  assign slot_offset = extend ? run_start : line_index;
  assign line_generation = |(target & (generation ^ ~continuing));

  // closes
  // An age close of the half that takes a line in the same cycle closes it after that line.
  assign line_close_half = write_half & {2{full | line_close}};
  assign conflict_close = conflict & {2{line_select}};
  assign age_close = filling & {2{visit_select & visit_expired}};
  assign line_path_close = line_close_half | conflict_close;
  assign close_half = line_path_close | age_close;

  // a half waits while the other half closed before it and is still queued
  assign other_held = {closed[0] & ~half_taken[0], closed[1] & ~half_taken[1]};
  assign other_closing_first = {close_half[0] & filling[0], close_half[1] & filling[1]};
  assign other_taken = {half_taken[0], half_taken[1]};
  assign waiting_next = (close_half & (other_held | other_closing_first)) | (~close_half & waiting & ~other_taken);

  // half state
  always_ff @(posedge clk) begin
    if (reset) begin
      filling <= 2'b00;
      closed <= 2'b00;
      waiting <= 2'b00;
      generation <= 2'b00;
    end
    else begin
      filling <= (filling | open_half) & ~close_half;
      closed <= (closed & ~half_taken) | close_half;
      waiting <= waiting_next;
      generation <= generation ^ open_half;
    end
  end

  // fill counts and presence
  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk) begin
      if (write_half[half]) begin
        fill_count[half] <= line_index + 4'd1;
        presence[half] <= open_half[half] ? line_rank : presence[half] | line_rank;
      end
    end
  end

  // run of the last rank
  always_ff @(posedge clk) begin
    if (write) begin
      last_rank <= line_rank;
      run_start <= slot_offset;
    end
  end

  // age of the filling half
  // The stamp difference wraps at 512 ticks, so the scanner marks the half overdue once it is
  // 256 ticks old. Its age then reads as saturated, also after the regional gate was closed.
  always_ff @(posedge clk) begin
    if (|open_half) begin
      age_stamp <= age_time;
    end
  end

  always_ff @(posedge clk) begin
    if (|open_half) begin
      age_overdue <= 1'b0;
    end
    else if (visit_select & visit_overdue) begin
      age_overdue <= 1'b1;
    end
  end

endmodule
