// Pixel arithmetic and test vectors of the testbench

  typedef struct packed {
    logic [9:0]  l0;
    logic [9:0]  l1;
    logic [9:0]  l2;
    logic [15:0] r0;
    logic [15:0] r1;
  } band_set_t;

  function automatic int reciprocal(int low, int high);
    int width;
    width = high - low;
    if (width <= 0)
      return 0;
    return ((131072 + width) / (2 * width) > 65535) ? 65535 : (131072 + width) / (2 * width);
  endfunction

  function automatic band_set_t make_band_set(int l0, int l1, int l2);
    band_set_t set;
    set.l0 = l0[9:0];
    set.l1 = l1[9:0];
    set.l2 = l2[9:0];
    set.r0 = reciprocal(l0, l1);
    set.r1 = reciprocal(l1, l2);
    return set;
  endfunction

  function automatic string band_set_text(band_set_t set);
    return $sformatf("L %0d %0d %0d R %0d %0d", set.l0, set.l1, set.l2, set.r0, set.r1);
  endfunction

  // One subpixel. With low_bypass (LOW_BYPASS) a subpixel of the table's last row keeps its value.
  function automatic int correct_subpixel(int value, band_set_t set, int offset0, int offset1, int offset2,
                                          bit low_bypass = 1'b0);
    int l0;
    int l1;
    int l2;
    int low;
    int high;
    int fraction;
    int product;
    int delta;
    int result;
    l0 = int'(set.l0);
    l1 = int'(set.l1);
    l2 = int'(set.l2);
    if (value >= l2) begin
      low = offset2;
      high = offset2;
      fraction = 0;
    end else if (value >= l1) begin
      low = offset1;
      high = offset2;
      fraction = ((value - l1) * int'(set.r1) + 128) >>> 8;
    end else if (value >= l0) begin
      low = offset0;
      high = offset1;
      fraction = ((value - l0) * int'(set.r0) + 128) >>> 8;
    end else begin
      if (low_bypass)
        return value;
      low = offset0;
      high = offset0;
      fraction = 0;
    end
    if (fraction > 255)
      fraction = 255;
    product = 256 * low + fraction * (high - low);
    delta = (product + 512) >>> 10;
    result = value + delta;
    if (result < 0)
      result = 0;
    if (result > 1023)
      result = 1023;
    return result;
  endfunction

  // Test vectors
  localparam int RECORDS_MAX = 32;
  localparam int WORDS_MAX = 1100;
  localparam int CASES_MAX = 4096;

  int          records = 0;
  string       record_name [RECORDS_MAX];
  int          record_words [RECORDS_MAX];
  bit          record_good [RECORDS_MAX];
  bit          record_malformed [RECORDS_MAX];
  int          record_bubbles [RECORDS_MAX];
  int          record_rows [RECORDS_MAX];
  logic [31:0] record_data [RECORDS_MAX][WORDS_MAX];
  logic [63:0] record_tiles [RECORDS_MAX][ROWS];
  logic [31:0] qtable_words [24];

  logic [32:0]  word_buffer [WORDS_MAX];
  logic [64:0]  tile_buffer [ROWS];
  logic [159:0] case_buffer [CASES_MAX];
  logic [32:0]  qtable_buffer [25];

  function automatic int record_index(string name);
    for (int i = 0; i < records; i++)
      if (record_name[i] == name)
        return i;
    fail($sformatf("record %s is not in %s/records.txt", name, cases_folder));
    return 0;
  endfunction

  task automatic load_vectors();
    int    file;
    string text;
    string name;
    string header;
    int    words;
    int    malformed;
    int    dense;
    int    bubbles;
    int    tokens;
    int    rebuild;
    int    count;

    file = $fopen({cases_folder, "/records.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/records.txt", cases_folder));
      return;
    end
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      if (text.len() < 2 || text[0] == "#")
        continue;
      if ($sscanf(text, "%s %d %s %d %d %d %d %d", name, words, header, malformed, dense, bubbles, tokens, rebuild) != 8) begin
        fail($sformatf("unparsed line in records.txt: %s", text));
        continue;
      end
      if (records == RECORDS_MAX) begin
        fail("too many records in records.txt");
        break;
      end

      // record words; bit 32 marks the unused tail
      for (int i = 0; i < WORDS_MAX; i++)
        word_buffer[i] = {1'b1, 32'h0};
      $readmemh({cases_folder, "/record_", name, ".hex"}, word_buffer);
      count = 0;
      while (count < WORDS_MAX && word_buffer[count][32] == 1'b0)
        count++;
      if (count != words || count == 0)
        fail($sformatf("record_%s.hex holds %0d words, records.txt says %0d", name, count, words));
      for (int i = 0; i < WORDS_MAX; i++)
        record_data[records][i] = word_buffer[i][31:0];

      record_name[records] = name;
      record_words[records] = count;
      record_good[records] = (header == "good");
      record_malformed[records] = (malformed != 0);
      record_bubbles[records] = bubbles;
      record_rows[records] = ROWS + bubbles;
      if (header != "good" && header != "bad")
        fail($sformatf("record %s: header field %s", name, header));
      if (header == "good" && rebuild != ROWS + bubbles)
        fail($sformatf("record %s: rebuild_cycles %0d is not 2,880 plus %0d bubbles", name, rebuild, bubbles));

      // tile-buffer words of a good record
      if (header == "good") begin
        for (int i = 0; i < ROWS; i++)
          tile_buffer[i] = {1'b1, 64'h0};
        $readmemh({cases_folder, "/tiles_", name, ".hex"}, tile_buffer);
        for (int i = 0; i < ROWS; i++) begin
          if (tile_buffer[i][64] != 1'b0) begin
            fail($sformatf("tiles_%s.hex ends at word %0d", name, i));
            break;
          end
          record_tiles[records][i] = tile_buffer[i][63:0];
        end
      end
      records++;
    end
    $fclose(file);

    // quantization table
    for (int i = 0; i < 25; i++)
      qtable_buffer[i] = {1'b1, 32'h0};
    $readmemh({cases_folder, "/qtable.hex"}, qtable_buffer);
    for (int i = 0; i < 24; i++) begin
      if (qtable_buffer[i][32] != 1'b0)
        fail($sformatf("qtable.hex ends at word %0d", i));
      qtable_words[i] = qtable_buffer[i][31:0];
    end
    if (qtable_buffer[24][32] == 1'b0)
      fail("qtable.hex holds more than 24 words");
    $display("vectors: %0d records, quantization table loaded", records);
  endtask

  // Offsets and a whole pixel
  function automatic int tile_offset(int body, int band, int color, int line, int column);
    logic [63:0] word;
    logic [7:0]  offset;
    word = record_tiles[body][band * 960 + color * 320 + (line % 4) * 80 + column / 8];
    offset = word[8 * (column % 8) +: 8];
    return int'($signed(offset));
  endfunction

  // A color whose bit is set in bypassed (R in bit 0) keeps its input value,
  // and with low_bypass (LOW_BYPASS) so does every subpixel of the table's last row
  function automatic logic [29:0] correct_pixel(logic [29:0] value, int body, band_set_t set, int line, int column,
                                                logic [2:0] bypassed = 3'b000, bit low_bypass = 1'b0);
    logic [29:0] result;
    int          subpixel;
    for (int color = 0; color < 3; color++) begin
      subpixel = correct_subpixel(int'(value[29 - 10 * color -: 10]), set,
                                  tile_offset(body, 0, color, line, column),
                                  tile_offset(body, 1, color, line, column),
                                  tile_offset(body, 2, color, line, column), low_bypass);
      if (bypassed[color])
        subpixel = int'(value[29 - 10 * color -: 10]);
      result[29 - 10 * color -: 10] = subpixel[9:0];
    end
    return result;
  endfunction

  // Cross-check against the directed and random cases of the model, those
  // of pixel_low_cases.hex with LOW_BYPASS set
  task automatic check_pixel_cases(string file = "pixel_cases.hex", bit low = 1'b0);
    int        count;
    int        wrong;
    band_set_t set;
    int        result;
    string     what;
    what = "pixel";
    if (low)
      what = "LOW_BYPASS";
    for (int i = 0; i < CASES_MAX; i++)
      case_buffer[i] = '1;
    $readmemh({cases_folder, "/", file}, case_buffer);
    count = 0;
    wrong = 0;
    while (count < CASES_MAX && case_buffer[count] != '1) begin
      set.l0 = case_buffer[count][153:144];
      set.l1 = case_buffer[count][137:128];
      set.l2 = case_buffer[count][121:112];
      set.r0 = case_buffer[count][111:96];
      set.r1 = case_buffer[count][95:80];
      result = correct_subpixel(int'(case_buffer[count][25:16]), set,
                                int'($signed(case_buffer[count][71:64])),
                                int'($signed(case_buffer[count][55:48])),
                                int'($signed(case_buffer[count][39:32])), low);
      if (result != int'(case_buffer[count][9:0])) begin
        wrong++;
        fail($sformatf("%s case %0d: %s v %0d offsets %0d %0d %0d gives %0d, model %0d", what, count, band_set_text(set),
                       case_buffer[count][25:16], $signed(case_buffer[count][71:64]), $signed(case_buffer[count][55:48]),
                       $signed(case_buffer[count][39:32]), result, case_buffer[count][9:0]));
      end
      count++;
    end
    if (count < 100)
      fail($sformatf("%s holds only %0d cases", file, count));
    $display("%s cases: %0d checked, %0d differ", what, count, wrong);
  endtask
