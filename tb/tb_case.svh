  localparam int LUMA_LIMIT = 65536;
  localparam int ORIG_LIMIT = 32768;
  localparam int UNIT_LIMIT = 16384;
  localparam int COEF_LIMIT = 65536;
  localparam int REC_LIMIT = 32768;

  // expected case
  string       case_name;
  logic [31:0] case_counts [0:7];
  logic [31:0] case_config [0:4];
  logic [79:0] luma_beats [0:LUMA_LIMIT-1];
  logic [79:0] orig_beats [0:ORIG_LIMIT-1];
  logic [31:0] desc_beats [0:UNIT_LIMIT-1];
  logic [31:0] dec_beats [0:UNIT_LIMIT-1];
  logic [79:0] coef_beats [0:COEF_LIMIT-1];
  logic [79:0] rec_beats [0:REC_LIMIT-1];
  int          luma_count;
  int          orig_count;
  int          desc_count;
  int          dec_count;
  int          coef_count;
  int          rec_count;
  int          size_class;

  localparam logic [79:0] SENTINEL = 80'h5a5a_c3c3_0f0f_a5a5_3c3c;

  function automatic bit case_exists(input string name);
    int file;
    file = $fopen({case_root, "/", name, "/count.hex"}, "r");
    if (file == 0)
      return 0;
    $fclose(file);
    return 1;
  endfunction

  task automatic check_file(input string name, input string kind, input int count, input int limit);
    string path;
    int    file;
    path = {case_root, "/", name, "/", kind, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"case file missing: ", path});
      finish_bench();
    end
    $fclose(file);
    if (count == 0 || count > limit) begin
      fail($sformatf("%s holds %0d beats, the bench takes 1 to %0d", path, count, limit));
      finish_bench();
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    int    units_coef;
    int    units_rec;
    int    width;
    int    height;
    folder = {case_root, "/", name};
    case_name = name;
    if (!case_exists(name)) begin
      fail({"case missing: ", folder, "/count.hex"});
      finish_bench();
    end
    for (int i = 0; i < 8; i++)
      case_counts[i] = '1;
    $readmemh({folder, "/count.hex"}, case_counts);
    luma_count = case_counts[0];
    orig_count = case_counts[1];
    desc_count = case_counts[2];
    dec_count = case_counts[3];
    coef_count = case_counts[4];
    rec_count = case_counts[5];
    size_class = case_counts[7];
    if (case_counts[6] != 5 || size_class > 3) begin
      fail({folder, "/count.hex is not a case count file"});
      finish_bench();
    end
    check_file(name, "luma", luma_count, LUMA_LIMIT);
    check_file(name, "orig", orig_count, ORIG_LIMIT);
    check_file(name, "desc", desc_count, UNIT_LIMIT);
    check_file(name, "dec", dec_count, UNIT_LIMIT);
    check_file(name, "coef", coef_count, COEF_LIMIT);
    check_file(name, "rec", rec_count, REC_LIMIT);
    check_file(name, "config", 5, 5);

    // a short or long file leaves a sentinel in place
    for (int i = 0; i < 5; i++)
      case_config[i] = '1;
    luma_beats[luma_count - 1] = SENTINEL;
    orig_beats[orig_count - 1] = SENTINEL;
    desc_beats[desc_count - 1] = '1;
    dec_beats[dec_count - 1] = '1;
    coef_beats[coef_count - 1] = SENTINEL;
    rec_beats[rec_count - 1] = SENTINEL;
    if (luma_count < LUMA_LIMIT)
      luma_beats[luma_count] = SENTINEL;
    if (orig_count < ORIG_LIMIT)
      orig_beats[orig_count] = SENTINEL;
    if (desc_count < UNIT_LIMIT)
      desc_beats[desc_count] = '1;
    if (dec_count < UNIT_LIMIT)
      dec_beats[dec_count] = '1;
    if (coef_count < COEF_LIMIT)
      coef_beats[coef_count] = SENTINEL;
    if (rec_count < REC_LIMIT)
      rec_beats[rec_count] = SENTINEL;

    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/luma.hex"}, luma_beats);
    $readmemh({folder, "/orig.hex"}, orig_beats);
    $readmemh({folder, "/desc.hex"}, desc_beats);
    $readmemh({folder, "/dec.hex"}, dec_beats);
    $readmemh({folder, "/coef.hex"}, coef_beats);
    $readmemh({folder, "/rec.hex"}, rec_beats);

    // consistency of the files
    if (case_config[4] === '1)
      fail({folder, "/config.hex is short"});
    if (luma_beats[luma_count - 1] === SENTINEL || orig_beats[orig_count - 1] === SENTINEL)
      fail({folder, ": luma.hex or orig.hex is short"});
    if (desc_beats[desc_count - 1] === '1 || dec_beats[dec_count - 1] === '1)
      fail({folder, ": desc.hex or dec.hex is short"});
    if (coef_beats[coef_count - 1] === SENTINEL || rec_beats[rec_count - 1] === SENTINEL)
      fail({folder, ": coef.hex or rec.hex is short"});
    if (luma_count < LUMA_LIMIT && luma_beats[luma_count] !== SENTINEL || orig_count < ORIG_LIMIT && orig_beats[orig_count] !== SENTINEL)
      fail({folder, ": luma.hex or orig.hex is longer than count.hex says"});
    if (desc_count < UNIT_LIMIT && desc_beats[desc_count] !== '1 || dec_count < UNIT_LIMIT && dec_beats[dec_count] !== '1)
      fail({folder, ": desc.hex or dec.hex is longer than count.hex says"});
    if (coef_count < COEF_LIMIT && coef_beats[coef_count] !== SENTINEL || rec_count < REC_LIMIT && rec_beats[rec_count] !== SENTINEL)
      fail({folder, ": coef.hex or rec.hex is longer than count.hex says"});
    if (luma_count == 0 || luma_count % 512 != 0 || orig_count * 2 != luma_count)
      fail($sformatf("%s: %0d luma and %0d orig beats are not whole quadrants", folder, luma_count, orig_count));
    if (desc_count == 0 || dec_count != desc_count)
      fail($sformatf("%s: %0d descriptors and %0d decisions", folder, desc_count, dec_count));
    units_coef = 0;
    units_rec = 0;
    for (int i = 0; i < desc_count; i++) begin
      width = 4 << desc_beats[i][1:0];
      height = 4 << desc_beats[i][3:2];
      units_coef += width * height / 2;
      units_rec += width * height / 4;
      if (desc_beats[i][31:29] != 0)
        fail($sformatf("%s: descriptor %0d sets reserved bits", folder, i));
      if (dec_beats[i][15:12] != 0)
        fail($sformatf("%s: decision %0d sets bits 15:12", folder, i));
    end
    if (units_coef != coef_count || units_rec != rec_count)
      fail($sformatf("%s: descriptors need %0d coef and %0d rec beats, the files hold %0d and %0d", folder, units_coef, units_rec, coef_count, rec_count));
    if (error_count != 0)
      finish_bench();
    note($sformatf("case %s: %0d units, %0d luma beats, class %0d, config %h %h %h %h %h", name, desc_count, luma_count, size_class, case_config[0], case_config[1], case_config[2], case_config[3], case_config[4]));
  endtask

  // case choice
  function automatic string pick_case(input string first, input string second);
    if (case_option != "")
      return case_option;
    if (case_exists(first) || second == "")
      return first;
    return second;
  endfunction
