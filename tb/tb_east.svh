  // east monitors
  int     coef_index;
  int     rec_index;
  int     dec_index;
  int     units_sent;
  bit     east_restart;
  bit     rec_hold;
  bit     dec_hold;
  int     east_ready_percent;
  longint dec_last_cycle;
  longint interval_max;
  int     interval_max_unit;
  longint interval_sum;
  int     interval_count;

  initial begin
    coef_ready = 1'b0;
    rec_ready = 1'b0;
    dec_ready = 1'b0;
    coef_index = 0;
    rec_index = 0;
    dec_index = 0;
    units_sent = 0;
    east_restart = 1'b0;
    rec_hold = 1'b0;
    dec_hold = 1'b0;
    east_ready_percent = 100;
    dec_last_cycle = 0;
    interval_max = 0;
    interval_max_unit = 0;
    interval_sum = 0;
    interval_count = 0;
  end

  function automatic bit east_go();
    if (east_ready_percent >= 100)
      return 1;
    return $urandom_range(99) < east_ready_percent;
  endfunction

  function automatic string unit_of_coef(input int index);
    return $sformatf("coef beat %0d (plane %0d, index %0d)", index, coef_beats[index][74], coef_beats[index][73:64]);
  endfunction

  always @(posedge clk) begin
    if (east_restart)
      coef_index <= 0;
    else if (outputs_judged && coef_valid && coef_ready) begin
      if (coef_index >= coef_count)
        fail($sformatf("coef beat %0d beyond the %0d expected: %h %h", coef_index, coef_count, coef_info, coef_data));
      else if ({coef_info, coef_data} !== coef_beats[coef_index])
        fail($sformatf("%s: got %h %h, expected %h %h", unit_of_coef(coef_index), coef_info, coef_data, coef_beats[coef_index][79:64], coef_beats[coef_index][63:0]));
      coef_index <= coef_index + 1;
    end
    coef_ready <= outputs_judged && east_go();
  end

  always @(posedge clk) begin
    if (east_restart)
      rec_index <= 0;
    else if (outputs_judged && rec_valid && rec_ready) begin
      if (rec_index >= rec_count)
        fail($sformatf("rec beat %0d beyond the %0d expected: %h", rec_index, rec_count, rec_data));
      else if (rec_data !== rec_beats[rec_index])
        fail($sformatf("rec beat %0d: got %h, expected %h", rec_index, rec_data, rec_beats[rec_index]));
      rec_index <= rec_index + 1;
    end
    rec_ready <= outputs_judged && !rec_hold && east_go();
  end

  always @(posedge clk) begin
    if (east_restart) begin
      dec_index <= 0;
      interval_max <= 0;
      interval_max_unit <= 0;
      interval_sum <= 0;
      interval_count <= 0;
    end
    else if (outputs_judged && dec_valid && dec_ready) begin
      if (dec_index >= dec_count)
        fail($sformatf("dec beat %0d beyond the %0d expected: %h", dec_index, dec_count, dec_data));
      else if (dec_data !== dec_beats[dec_index])
        fail($sformatf("dec beat %0d (descriptor %h): got %h, expected %h", dec_index, desc_beats[dec_index], dec_data, dec_beats[dec_index]));
      if (dec_index > 0) begin
        if (cycle - dec_last_cycle > interval_max) begin
          interval_max <= cycle - dec_last_cycle;
          interval_max_unit <= dec_index;
        end
        interval_sum <= interval_sum + (cycle - dec_last_cycle);
        interval_count <= interval_count + 1;
      end
      dec_last_cycle <= cycle;
      dec_index <= dec_index + 1;
    end
    dec_ready <= outputs_judged && !dec_hold && east_go();
  end

  // decisions since core reset
  always @(posedge clk) begin
    if (reset_window(rst_n, core_reset_history))
      units_sent <= 0;
    else if (dec_valid && dec_ready)
      units_sent <= units_sent + 1;
  end

  function automatic bit east_done();
    return coef_index >= coef_count && rec_index >= rec_count && dec_index >= dec_count;
  endfunction
