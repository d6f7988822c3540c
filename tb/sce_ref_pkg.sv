package sce_ref_pkg;

  localparam int LANES = 8;
  localparam int TAP_WORDS = 24;
  localparam int LANE_WORDS = 25;
  localparam int BUCKETS = 512;
  localparam int WAYS = 4;
  localparam int WINDOW = 508;
  localparam int MAX_LENGTH = 255;
  localparam int LINE_BITS = 128;
  localparam int LITERAL_BITS = 65;
  localparam int MATCH_BITS = 18;

  typedef bit [63:0] word_t;
  typedef bit [127:0] line_t;
  typedef bit [1535:0] tap_t;

  typedef struct {
    bit        is_match;
    bit        is_end;
    word_t     word;
    int        distance;
    int        length;
  } token_t;

  function automatic int drain_lane(int slot);
    int order[LANES] = '{3, 7, 2, 6, 1, 5, 0, 4};
    return order[slot];
  endfunction

  function automatic word_t tap_word(tap_t tap, int index);
    return tap[64*index +: 64];
  endfunction

  // crc

  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] data);
    crc ^= {24'h0, data};
    for (int i = 0; i < 8; i++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic bit [31:0] tap_crc(tap_t tap);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < TAP_WORDS * 8; i++) begin
      crc = crc32_byte(crc, tap[8*i +: 8]);
    end
    return ~crc;
  endfunction

  function automatic bit [31:0] string_crc(string text);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) begin
      crc = crc32_byte(crc, text[i]);
    end
    return ~crc;
  endfunction

  // snapshot framing

  function automatic word_t crc_word(tap_t tap, bit [15:0] captures, bit [15:0] overruns);
    return {overruns, captures, tap_crc(tap)};
  endfunction

  function automatic word_t header_word(bit [7:0] loaded, bit first, bit [15:0] number);
    return {32'h0, number, 7'h0, first, loaded};
  endfunction

  function automatic word_t closing_word(bit [7:0] delivered, bit disagree, bit [15:0] strobe);
    return {32'h0, strobe, 7'h0, disagree, delivered};
  endfunction

  class lane_capture;
    int        lane;
    tap_t      tap;
    bit [15:0] captures;
    bit [15:0] overruns;

    function bit [15:0] strobe_number();
      return captures + overruns;
    endfunction
  endclass

  // Lanes are given in drain order, and only those whose words arrived.
  function automatic void build_snapshot(bit [7:0] loaded, bit first, bit [15:0] number,
                                         lane_capture delivered[$], ref word_t words[$]);
    bit [7:0]  delivered_mask = 0;
    bit        disagree = 0;
    bit [15:0] strobe = 0;

    words.delete();
    words.push_back(header_word(loaded, first, number));
    foreach (delivered[i]) begin
      for (int j = 0; j < TAP_WORDS; j++) begin
        words.push_back(tap_word(delivered[i].tap, j));
      end
      words.push_back(crc_word(delivered[i].tap, delivered[i].captures, delivered[i].overruns));
      delivered_mask[delivered[i].lane] = 1'b1;
      if (delivered[i].strobe_number() != delivered[0].strobe_number()) begin
        disagree = 1'b1;
      end
    end
    if (delivered.size() > 0) begin
      strobe = delivered[0].strobe_number();
    end
    words.push_back(closing_word(delivered_mask, disagree, strobe));
  endfunction

  // compressor

  function automatic bit [8:0] word_hash(word_t word);
    bit [8:0] hash = {8'h0, word[63]};
    for (int i = 0; i < 7; i++) begin
      hash ^= word[9*i +: 9];
    end
    return hash;
  endfunction

  function automatic int smallest(int values[$]);
    int result = values[0];
    foreach (values[i]) begin
      if (values[i] < result) begin
        result = values[i];
      end
    end
    return result;
  endfunction

  class line_packer;
    line_t lines[$];
    line_t current;
    int    fill;

    function void clear();
      lines.delete();
      current = '0;
      fill = 0;
    endfunction

    function void add(bit [64:0] value, int width);
      for (int b = 0; b < width; b++) begin
        current[fill] = value[b];
        fill++;
        if (fill == LINE_BITS) begin
          lines.push_back(current);
          current = '0;
          fill = 0;
        end
      end
    endfunction

    function void add_token(token_t token);
      if (token.is_end) begin
        add(65'h1, MATCH_BITS);
      end else if (token.is_match) begin
        add({47'h0, token.length[7:0], token.distance[8:0], 1'b1}, MATCH_BITS);
      end else begin
        add({token.word, 1'b0}, LITERAL_BITS);
      end
    endfunction

    // the end token's line is padded with zeros and carries tlast
    function void close();
      if (fill > 0) begin
        lines.push_back(current);
      end
      current = '0;
      fill = 0;
    endfunction
  endclass

  class compressor;
    bit [9:0] position;
    bit       entry_valid[BUCKETS][WAYS];
    bit [9:0] entry_position[BUCKETS][WAYS];
    word_t    history[1024];

    // what the streams exercised
    int far_matches;
    int window_rejects;
    int collisions;
    int length_limits;
    int end_matches;
    int back_to_back;
    int match_tokens;
    int literal_tokens;

    function new();
      reset();
    endfunction

    function void reset();
      position = 0;
      foreach (entry_valid[b, w]) begin
        entry_valid[b][w] = 1'b0;
        entry_position[b][w] = '0;
      end
    endfunction

    function void push_match(ref token_t tokens[$], input word_t start_word, int length, int distance);
      token_t token = '{default: 0};
      if (length >= 2) begin
        token.is_match = 1'b1;
        token.distance = distance;
        token.length = length;
        if (tokens.size() > 0 && tokens[$].is_match) begin
          back_to_back++;
        end
        if (distance >= 505) begin
          far_matches++;
        end
        match_tokens++;
      end else begin
        token.word = start_word;
        literal_tokens++;
      end
      tokens.push_back(token);
    endfunction

    function void compress(word_t words[$], ref token_t tokens[$]);
      bit       open = 0;
      int       length = 0;
      word_t    start_word = 0;
      bit [9:0] live[$];
      int       live_distance[$];
      token_t   end_token = '{default: 0};

      tokens.delete();
      foreach (words[k]) begin
        word_t    word = words[k];
        bit [8:0] hash = word_hash(word);
        bit [9:0] candidate[WAYS];
        bit       equal[WAYS];
        bit       continued = 0;

        // candidates as the bucket stands after all earlier words
        for (int i = 0; i < WAYS; i++) begin
          bit [9:0] distance;
          bit       usable;
          candidate[i] = entry_position[hash][i];
          distance = position - candidate[i];
          usable = entry_valid[hash][i] && distance >= 1 && distance <= WINDOW;
          equal[i] = usable && history[candidate[i]] == word;
          if (entry_valid[hash][i] && distance > WINDOW && distance <= 511 && history[candidate[i]] == word) begin
            window_rejects++;
          end
          if (usable && history[candidate[i]] != word) begin
            collisions++;
          end
        end

        // extend the open match
        if (open) begin
          bit [9:0] next_live[$];
          int       next_distance[$];
          for (int i = 0; i < WAYS; i++) begin
            bit follows = 0;
            foreach (live[r]) begin
              if (candidate[i] == live[r] + 10'd1) begin
                follows = 1'b1;
              end
            end
            if (equal[i] && follows) begin
              bit [9:0] distance = position - candidate[i];
              next_live.push_back(candidate[i]);
              next_distance.push_back(int'(distance));
            end
          end
          if (next_live.size() > 0) begin
            live = next_live;
            live_distance = next_distance;
            length++;
            continued = 1'b1;
          end else begin
            push_match(tokens, start_word, length, smallest(live_distance));
            open = 1'b0;
          end
        end

        // start a new match or send a literal
        if (!continued) begin
          live.delete();
          live_distance.delete();
          for (int i = 0; i < WAYS; i++) begin
            if (equal[i]) begin
              bit [9:0] distance = position - candidate[i];
              live.push_back(candidate[i]);
              live_distance.push_back(int'(distance));
            end
          end
          if (live.size() > 0) begin
            open = 1'b1;
            length = 1;
            start_word = word;
          end else begin
            push_match(tokens, word, 1, 0);
          end
        end

        // insert the word
        for (int i = WAYS - 1; i > 0; i--) begin
          entry_valid[hash][i] = entry_valid[hash][i-1];
          entry_position[hash][i] = entry_position[hash][i-1];
        end
        entry_valid[hash][0] = 1'b1;
        entry_position[hash][0] = position;
        history[position] = word;
        position++;

        // length limit and snapshot end
        if (open && (length == MAX_LENGTH || k == words.size() - 1)) begin
          if (length == MAX_LENGTH) begin
            length_limits++;
          end else if (length >= 2) begin
            end_matches++;
          end
          push_match(tokens, start_word, length, smallest(live_distance));
          open = 1'b0;
        end
      end

      end_token.is_end = 1'b1;
      tokens.push_back(end_token);
    endfunction

    function void compress_lines(word_t words[$], ref line_t lines[$]);
      token_t     tokens[$];
      line_packer packer = new();
      compress(words, tokens);
      packer.clear();
      foreach (tokens[i]) begin
        packer.add_token(tokens[i]);
      end
      packer.close();
      lines = packer.lines;
    endfunction
  endclass

  // decompressor

  class decompressor;
    word_t history[1024];
    int    count;

    function new();
      reset();
    endfunction

    function void reset();
      count = 0;
    endfunction

    // Returns an empty string on success, else what was wrong.
    function string decode(line_t lines[$], ref word_t words[$]);
      int total = lines.size() * LINE_BITS;
      int cursor = 0;
      words.delete();
      forever begin
        bit [64:0] value = '0;
        if (cursor + MATCH_BITS > total) begin
          return $sformatf("no end token in %0d lines", lines.size());
        end
        if (!lines[cursor / LINE_BITS][cursor % LINE_BITS]) begin
          if (cursor + LITERAL_BITS > total) begin
            return $sformatf("literal cut off at bit %0d", cursor);
          end
          for (int b = 0; b < LITERAL_BITS; b++) begin
            value[b] = lines[(cursor + b) / LINE_BITS][(cursor + b) % LINE_BITS];
          end
          cursor += LITERAL_BITS;
          history[count % 1024] = value[64:1];
          count++;
          words.push_back(value[64:1]);
        end else begin
          int distance;
          int length;
          for (int b = 0; b < MATCH_BITS; b++) begin
            value[b] = lines[(cursor + b) / LINE_BITS][(cursor + b) % LINE_BITS];
          end
          cursor += MATCH_BITS;
          distance = int'(value[9:1]);
          length = int'(value[17:10]);
          if (distance == 0 && length == 0) begin
            break;
          end
          if (distance < 1 || distance > WINDOW || length < 2) begin
            return $sformatf("match token with distance %0d and length %0d", distance, length);
          end
          if (distance > count) begin
            return $sformatf("match distance %0d reaches before the first word (%0d words)", distance, count);
          end
          for (int i = 0; i < length; i++) begin
            word_t word = history[(count - distance) % 1024];
            history[count % 1024] = word;
            count++;
            words.push_back(word);
          end
        end
      end

      // the end token must close the last line
      if ((cursor + LINE_BITS - 1) / LINE_BITS != lines.size()) begin
        return $sformatf("end token at bit %0d of %0d lines", cursor, lines.size());
      end
      for (int b = cursor; b < total; b++) begin
        if (lines[b / LINE_BITS][b % LINE_BITS]) begin
          return $sformatf("padding bit %0d after the end token is set", b);
        end
      end
      return "";
    endfunction
  endclass

  function automatic string token_text(token_t token);
    if (token.is_end) begin
      return "end";
    end
    if (token.is_match) begin
      return $sformatf("match d=%0d l=%0d", token.distance, token.length);
    end
    return $sformatf("literal %016h", token.word);
  endfunction

  // model self-test

  // Compare element by element, because queue equality of wide elements is not reliable in every simulator.
  function automatic int first_difference(word_t seen[$], word_t expected[$]);
    int count = seen.size() < expected.size() ? seen.size() : expected.size();
    for (int i = 0; i < count; i++) begin
      if (seen[i] != expected[i]) begin
        return i;
      end
    end
    return seen.size() == expected.size() ? -1 : count;
  endfunction

  function automatic string expect_tokens(string name, word_t words[$], string expected[$]);
    compressor engine = new();
    token_t    tokens[$];
    engine.compress(words, tokens);
    if (tokens.size() != expected.size()) begin
      return $sformatf("%s: %0d tokens, expected %0d", name, tokens.size(), expected.size());
    end
    foreach (tokens[i]) begin
      if (token_text(tokens[i]) != expected[i]) begin
        return $sformatf("%s: token %0d is %s, expected %s", name, i, token_text(tokens[i]), expected[i]);
      end
    end
    return "";
  endfunction

  function automatic word_t filler_word(int index, word_t avoid_a, word_t avoid_b);
    word_t word = 64'hF00D_0000_0000_0000 | word_t'(index) << 12;
    while (word_hash(word) == word_hash(avoid_a) || word_hash(word) == word_hash(avoid_b)) begin
      word += 64'h1_0000_0000;
    end
    return word;
  endfunction

  function automatic string model_self_test();
    word_t words[$];
    string expected[$];
    string result;

    if (string_crc("123456789") != 32'hCBF4_3926) begin
      return $sformatf("crc check value %08h", string_crc("123456789"));
    end
    if (word_hash(64'h1) != 9'h1 || word_hash(64'h200) != 9'h1 || word_hash(64'h8000_0000_0000_0000) != 9'h1
        || word_hash(64'h8000_0000_0000_0001) != 9'h0 || word_hash(64'h1FF) != 9'h1FF) begin
      return "hash known answers";
    end

    words = '{64'hA, 64'hA, 64'hA};
    expected = '{"literal 000000000000000a", "match d=1 l=2", "end"};
    result = expect_tokens("run of three", words, expected);
    if (result != "") return result;

    words = '{64'h1, 64'h2, 64'h3, 64'h4, 64'h5, 64'h1, 64'h2, 64'h4, 64'h5};
    expected = '{"literal 0000000000000001", "literal 0000000000000002", "literal 0000000000000003",
                 "literal 0000000000000004", "literal 0000000000000005", "match d=5 l=2", "match d=4 l=2", "end"};
    result = expect_tokens("back to back", words, expected);
    if (result != "") return result;

    words = '{64'h1234, 64'h1234 ^ 64'h201};
    expected = '{"literal 0000000000001234", "literal 0000000000001035", "end"};
    result = expect_tokens("collision", words, expected);
    if (result != "") return result;

    for (int gap = 506; gap <= 507; gap++) begin
      word_t first = 64'hC0FF_EE00_0000_0001;
      word_t second = 64'hC0FF_EE00_0000_0002;
      words = '{first, second};
      for (int i = 0; i < gap; i++) begin
        words.push_back(filler_word(i, first, second));
      end
      words.push_back(first);
      words.push_back(second);
      expected.delete();
      for (int i = 0; i < gap + 2; i++) begin
        expected.push_back($sformatf("literal %016h", words[i]));
      end
      if (gap == 506) begin
        expected.push_back("match d=508 l=2");
      end else begin
        expected.push_back("literal c0ffee0000000001");
        expected.push_back("literal c0ffee0000000002");
      end
      expected.push_back("end");
      result = expect_tokens($sformatf("window gap %0d", gap), words, expected);
      if (result != "") return result;
    end

    words.delete();
    for (int i = 0; i < 300; i++) begin
      words.push_back(64'h77);
    end
    expected = '{"literal 0000000000000077", "match d=1 l=255", "match d=1 l=44", "end"};
    result = expect_tokens("length limit", words, expected);
    if (result != "") return result;

    return round_trip_test();
  endfunction

  function automatic string round_trip_test();
    compressor   engine = new();
    compressor   again = new();
    decompressor unpacker = new();
    word_t       alphabet[16];

    foreach (alphabet[i]) begin
      alphabet[i] = {$urandom(), $urandom()};
    end
    for (int snapshot = 0; snapshot < 12; snapshot++) begin
      word_t words[$];
      word_t decoded[$];
      line_t lines[$];
      line_t lines_again[$];
      string error;
      int    size = 2 + LANE_WORDS * (1 + $urandom_range(7));

      for (int i = 0; i < size; i++) begin
        case ($urandom_range(3))
          0: words.push_back({$urandom(), $urandom()});
          1: words.push_back(alphabet[$urandom_range(15)]);
          default: words.push_back(words.size() > 0 ? words[$urandom_range(words.size() - 1)] : 64'h0);
        endcase
      end
      engine.compress_lines(words, lines);
      error = unpacker.decode(lines, decoded);
      if (error != "") begin
        return $sformatf("round trip %0d: %s", snapshot, error);
      end
      if (first_difference(decoded, words) >= 0) begin
        return $sformatf("round trip %0d: decoded word %0d differs", snapshot, first_difference(decoded, words));
      end
      again.compress_lines(decoded, lines_again);
      if (lines_again.size() != lines.size()) begin
        return $sformatf("round trip %0d: %0d lines on a second pass, %0d on the first", snapshot, lines_again.size(), lines.size());
      end
      foreach (lines[i]) begin
        if (lines_again[i] != lines[i]) begin
          return $sformatf("round trip %0d: line %0d differs on a second pass", snapshot, i);
        end
      end
    end
    if (engine.match_tokens == 0 || engine.literal_tokens == 0) begin
      return "round trip streams gave no matches";
    end
    return "";
  endfunction

endpackage
