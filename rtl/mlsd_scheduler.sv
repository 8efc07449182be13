module mlsd_scheduler (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        beat_valid,
  output logic [63:0] warm,
  output logic [63:0] load,
  output logic [63:0] tail,
  output logic        window_start,
  output logic [31:0] beat_count,
  output logic [31:0] beat_count_next,
  output logic [31:0] drop_count,
  output logic [31:0] late_count,
  input  logic        clear_drops,
  input  logic        clear_late,
  output logic        drop_marker
);

  logic [5:0]  start_run;
  logic        engines_full;
  logic [63:0] pointer;
  logic [63:0] pointer_next;
  logic [63:0] pointer_previous;
  logic        previous_started;
  logic [5:0]  beat_age;
  logic        tail_in_time;
  logic        drop;
  logic        late_tail;
  logic        tail_taken;
  logic [72:0] marker_line;

  // start and drop
  assign drop = beat_valid & engines_full;
  assign window_start = beat_valid & ~engines_full;
  assign tail_taken = beat_valid & previous_started & tail_in_time;
  assign late_tail = beat_valid & previous_started & ~tail_in_time;

  // strobes
  assign pointer_next = {pointer[62:0], pointer[63]};
  assign pointer_previous = {pointer[0], pointer[63:1]};
  assign load = window_start ? pointer : 64'd0;
  assign warm = window_start ? pointer_next : (beat_valid ? pointer : 64'd0);
  assign tail = tail_taken ? pointer_previous : 64'd0;

  assign beat_count_next = beat_count + {31'd0, beat_valid};

  // every engine is busy only after a start in each of the last 64 cycles,
  // so a run length of starts is enough
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      start_run <= 6'd0;
      engines_full <= 1'b0;
      pointer <= 64'd1;
      previous_started <= 1'b0;
      beat_age <= 6'd63;
      tail_in_time <= 1'b0;
    end else begin
      if (!window_start) begin
        start_run <= 6'd0;
      end else if (start_run != 6'd63) begin
        start_run <= start_run + 6'd1;
      end
      engines_full <= window_start & (start_run == 6'd63);
      if (window_start) begin
        pointer <= pointer_next;
      end
      if (beat_valid) begin
        previous_started <= window_start;
        beat_age <= 6'd1;
      end else if (beat_age != 6'd63) begin
        beat_age <= beat_age + 6'd1;
      end
      tail_in_time <= beat_valid | (beat_age <= 6'd51);
    end
  end

  // counters
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_count <= 32'd0;
      drop_count <= 32'd0;
      late_count <= 32'd0;
    end else begin
      beat_count <= beat_count_next;
      if (clear_drops) begin
        drop_count <= 32'd0;
      end else if (drop && drop_count != 32'hffff_ffff) begin
        drop_count <= drop_count + 32'd1;
      end
      if (clear_late) begin
        late_count <= 32'd0;
      end else if (late_tail && late_count != 32'hffff_ffff) begin
        late_count <= late_count + 32'd1;
      end
    end
  end

  // drop marker, held in cycles 1 to 73 of the dropped beat
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      marker_line <= 73'd0;
    end else begin
      marker_line <= {marker_line[71:0], drop};
    end
  end

  assign drop_marker = marker_line[72];

endmodule
