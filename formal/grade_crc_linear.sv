// CRC step linearity check, rev B against the grade

`include "crc_copies.svh"

module grade_crc_linear;

  logic         clock = 1'b0;
  logic         scan_en;
  logic         valid;
  logic         head;
  logic [3:0]   length;
  logic [255:0] flit;
  logic [31:0]  revb_crc;
  logic [31:0]  grade_crc;

  // Rev B and grade copies
  `CRC_COPIES

  // Partial register of both copies, forced for each vector
  logic [31:0] start;
  logic [2:0]  stored_words;

  int settings = 0;
  int vectors = 0;
  int differences = 0;
  int differing_settings = 0;
  int setting_differences;
  string setting_name;

  // Compare the CRC with the register forced, then release it and compare the registers after one edge.
  // A released register keeps the forced value until the edge loads it.
  task compare(input string vector_name);
    bit differs;

    force revb.partial = start;
    force grade.partial = start;
    force revb.tail_words = stored_words;
    force grade.tail_words = stored_words;
    #1;
    differs = 1'b0;
    if (revb_crc !== grade_crc) begin
      differs = 1'b1;
      if (setting_differences == 0) begin
        $error("crc_equal: %s, %s: rev B %h, grade %h", setting_name, vector_name, revb_crc, grade_crc);
      end
    end

    release revb.partial;
    release grade.partial;
    release revb.tail_words;
    release grade.tail_words;
    clock = 1'b1;
    #1;
    if ({revb.partial, revb.tail_words} !== {grade.partial, grade.tail_words}) begin
      differs = 1'b1;
      if (setting_differences == 0) begin
        $error("partial_equal: %s, %s: rev B %h/%0d, grade %h/%0d", setting_name, vector_name,
               revb.partial, revb.tail_words, grade.partial, grade.tail_words);
      end
    end
    clock = 1'b0;
    #1;

    vectors++;
    if (differs) begin
      differences++;
      setting_differences++;
    end
  endtask

  // Apply the zero vector and each unit vector of the start value and of the readable flit words
  task run_setting(input int readable_words);
    setting_differences = 0;

    start = '0;
    flit = '0;
    compare("zero");

    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      start = 32'(1) << bit_index;
      compare($sformatf("start bit %0d", bit_index));
    end
    start = '0;

    for (int bit_index = 0; bit_index < 64 * readable_words; bit_index++) begin
      flit = 256'(1) << bit_index;
      compare($sformatf("flit bit %0d", bit_index));
    end
    flit = '0;

    settings++;
    if (setting_differences > 0) begin
      differing_settings++;
    end
  endtask

  bit any_words;
  int count_limit;
  int words;
  int readable_words;
  int group_vectors;
  int group_differences;

  initial begin
    // Read every flit word with +any_words, which must fail
    any_words = $test$plusargs("any_words");
    $display("grade_crc_linear: %s", any_words ? "unit vectors in every flit word, differences expected"
                                               : "unit vectors in the flit words below the count");

    // Step through heads by length, then tails by stored count
    for (int head_value = 1; head_value >= 0; head_value--) begin
      count_limit = head_value ? 16 : 8;
      for (int count = 0; count < count_limit; count++) begin
        head = head_value[0];
        length = head_value ? 4'(count) : 4'(count + 4);
        stored_words = head_value ? 3'd0 : 3'(count);
        words = (head_value && count > 4) ? 4 : count;
        readable_words = (any_words || words > 4) ? 4 : words;
        group_vectors = vectors;
        group_differences = differences;

        // Run each valid and scan enable
        for (int control = 0; control < 4; control++) begin
          valid = control[0];
          scan_en = control[1];
          setting_name = $sformatf("%s %0d, valid %0d, scan_en %0d", head_value ? "head of length" : "tail of count",
                                   count, valid, scan_en);
          run_setting(readable_words);
        end

        $display("grade_crc_linear: %s %0d, %0d words read, %0d vectors, %0d differ",
                 head_value ? "head of length" : "tail of count", count, readable_words,
                 vectors - group_vectors, differences - group_differences);
      end
    end

    $display("grade_crc_linear: %0d settings, %0d vectors compared, %0d vectors differ in %0d settings",
             settings, vectors, differences, differing_settings);
    $finish;
  end

endmodule
