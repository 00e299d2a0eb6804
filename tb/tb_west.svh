  // west drivers
  int luma_index;
  int orig_index;
  int desc_index;
  bit west_run;
  bit desc_run;
  bit west_restart;
  int west_gap_percent;

  initial begin
    luma_valid = 1'b0;
    luma_data = '0;
    orig_valid = 1'b0;
    orig_data = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    luma_index = 0;
    orig_index = 0;
    desc_index = 0;
    west_run = 1'b0;
    desc_run = 1'b0;
    west_restart = 1'b0;
    west_gap_percent = 0;
  end

  function automatic bit west_gap();
    if (west_gap_percent == 0)
      return 0;
    return $urandom_range(99) < west_gap_percent;
  endfunction

  // a restart drops the beat on the bus and offers the first one again
  always @(posedge clk) begin
    int next;
    next = luma_index;
    if (luma_valid && luma_ready)
      next++;
    if (west_restart)
      next = 0;
    luma_index <= next;
    if (west_restart || !luma_valid || luma_ready) begin
      luma_valid <= west_run && next < luma_count && !west_gap();
      if (next < luma_count)
        luma_data <= luma_beats[next];
    end
  end

  always @(posedge clk) begin
    int next;
    next = orig_index;
    if (orig_valid && orig_ready)
      next++;
    if (west_restart)
      next = 0;
    orig_index <= next;
    if (west_restart || !orig_valid || orig_ready) begin
      orig_valid <= west_run && next < orig_count && !west_gap();
      if (next < orig_count)
        orig_data <= orig_beats[next];
    end
  end

  // descriptors after the commit
  always @(posedge clk) begin
    int next;
    next = desc_index;
    if (desc_valid && desc_ready)
      next++;
    if (west_restart)
      next = 0;
    desc_index <= next;
    if (west_restart || !desc_valid || desc_ready) begin
      desc_valid <= desc_run && next < desc_count && !west_gap();
      if (next < desc_count)
        desc_data <= desc_beats[next];
    end
  end

  function automatic bit west_done();
    return luma_index == luma_count && orig_index == orig_count && desc_index == desc_count;
  endfunction
