// Line-store slot policy and its counters, one call per line event

class fortepiano_line_store_model;

  slot_state_e state[4];
  int slot_line[4];
  int slot_pixels[4];
  longint slot_completed[4];
  int writing_slot;
  int displayed_slot;
  int displayed_line;
  longint completions;
  // A blanked sweep repeats no line, so it is not counted unless this is set
  bit count_blank_repeats;
  int drops;
  int repeats;
  int discards;

  function new();
    count_blank_repeats = 0;
    reset();
  endfunction

  function void reset();
    foreach (state[n]) begin
      state[n] = SLOT_FREE;
      slot_line[n] = -1;
      slot_pixels[n] = 0;
      slot_completed[n] = 0;
    end
    writing_slot = -1;
    displayed_slot = -1;
    displayed_line = -1;
    completions = 0;
    drops = 0;
    repeats = 0;
    discards = 0;
  endfunction

  static function int count_up(int count);
    return (count >= 255) ? 255 : count + 1;
  endfunction

  // Word with the line-start flag set (pixel 0)
  function void line_start(int line_id);
    int slot;
    if (writing_slot >= 0) begin
      discards = count_up(discards);
      slot = writing_slot;
    end else begin
      slot = -1;
      for (int n = 3; n >= 0; n--)
        if (state[n] == SLOT_FREE) slot = n;
      if (slot < 0) begin
        drops = count_up(drops);
        return;
      end
    end
    writing_slot = slot;
    state[slot] = SLOT_WRITING;
    slot_line[slot] = line_id;
    slot_pixels[slot] = 0;
    write_pixel();
  endfunction

  // Words without the flag
  function void pixels(int count);
    for (int n = 0; n < count && writing_slot >= 0; n++)
      write_pixel();
  endfunction

  function void line(int line_id, int pixel_count);
    line_start(line_id);
    pixels(pixel_count - 1);
  endfunction

  function void write_pixel();
    slot_pixels[writing_slot]++;
    if (slot_pixels[writing_slot] == LINE_PIXELS) begin
      state[writing_slot] = SLOT_COMPLETE;
      completions++;
      slot_completed[writing_slot] = completions;
      writing_slot = -1;
    end
  endfunction

  // Reader at a sweep start
  function sweep_start_t sweep_start();
    sweep_start_t r;
    int oldest;
    oldest = -1;
    foreach (state[n])
      if (state[n] == SLOT_COMPLETE && (oldest < 0 || slot_completed[n] < slot_completed[oldest]))
        oldest = n;

    if (oldest >= 0) begin
      if (displayed_slot >= 0) begin
        state[displayed_slot] = SLOT_FREE;
        slot_line[displayed_slot] = -1;
      end
      state[oldest] = SLOT_DISPLAYED;
      displayed_slot = oldest;
      displayed_line = slot_line[oldest];
      r.repeat_line = 0;
    end else begin
      r.repeat_line = displayed_slot >= 0;
      if (displayed_slot >= 0 || count_blank_repeats)
        repeats = count_up(repeats);
    end

    r.blank = displayed_slot < 0;
    r.slot = displayed_slot;
    r.line_id = displayed_line;
    return r;
  endfunction

endclass
