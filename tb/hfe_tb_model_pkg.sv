// ============================================================================
// hfe_tb_model_pkg.sv : reference model of keys, banks and registers
// ============================================================================

package hfe_tb_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [63:0] MIX_C0         = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [63:0] MIX_C1         = 64'hC2B2_AE3D_27D4_EB4F;
  localparam logic [31:0] ROW_MULTIPLIER = 32'h0000_9E37;

  localparam logic [31:0] ID_VALUE       = 32'h4846_4531;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1A5E_0001;

  localparam int          STAMP_WINDOW   = 32768;
  localparam logic [15:0] AGE_UNSEEN     = 16'hFFFF;

  localparam logic [1:0]  RESP_OKAY      = 2'd0;
  localparam logic [1:0]  RESP_SLVERR    = 2'd2;

  // register kinds after address decode
  typedef enum int {
    REG_UNMAPPED,
    REG_ID,
    REG_STATUS,
    REG_EPOCH_SHIFT,
    REG_ACTIVE_EPOCH_SHIFT,
    REG_LANE_CTRL,
    REG_LANE_SALT_LO,
    REG_LANE_SALT_HI,
    REG_BEATS_IN,
    REG_BEATS_OUT,
    REG_DISPATCH_STALLS,
    REG_OUTPUT_STALLS,
    REG_ROW_SEED,
    REG_KEYS,
    REG_ADMITTED,
    REG_FORWARDS,
    REG_THRESHOLD,
    REG_SIZE,
    REG_BASE_LO,
    REG_BASE_HI,
    REG_SHARED_LO,
    REG_SHARED_HI
  } register_kind_t;

  // one key as the model sees it
  typedef struct packed {
    logic [63:0] key;
    logic [63:0] hash;
    logic [1:0]  bank;
    logic [3:0]  feature;
    logic [7:0]  count;
    logic [15:0] age;
    logic [39:0] row;
    logic        forward;
  } key_result_t;

  // ==========================================================================
  // Hash functions
  // ==========================================================================

  function automatic logic [63:0] rotl64(input logic [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic logic [63:0] key_hash(input logic [63:0] key);
    logic [63:0] t1;
    logic [63:0] t2;
    logic [63:0] t3;
    logic [63:0] t4;
    t1 = key ^ MIX_C0;
    t2 = t1 + rotl64(t1, 25);
    t3 = t2 ^ (t2 >> 31);
    t4 = (t3 ^ MIX_C1) + rotl64(t3, 47);
    return t4 ^ (t4 >> 29) ^ (t4 << 11);
  endfunction

  function automatic logic [15:0] row_hash(input logic [63:0] hash, input logic [15:0] seed);
    logic [15:0] fold;
    logic [31:0] product;
    fold = hash[15:0] ^ hash[31:16] ^ hash[47:32] ^ hash[63:48];
    product = {16'd0, fold ^ seed} * ROW_MULTIPLIER;
    return product[31:16] ^ product[15:0];
  endfunction

  function automatic int counter_index(input logic [15:0] row_value);
    return (int'(row_value[15:7]) * 7) >> 9;
  endfunction

  function automatic logic [39:0] hashed_row(input logic [63:0] hash, input logic [23:0] size,
                                             input logic [39:0] base);
    logic [47:0] product;
    product = {24'd0, hash[63:40]} * {24'd0, size};
    return base + {16'd0, product[47:24]};
  endfunction

  // ==========================================================================
  // Register contents
  // ==========================================================================

  class hfe_tb_config;
    logic [1:0]  lane_first   [4];
    logic [1:0]  lane_second  [4];
    logic        lane_pair    [4];
    logic [3:0]  lane_feature [4];
    logic [63:0] lane_salt    [4];
    logic [4:0]  epoch_shift;
    logic [15:0] row_seed     [4][5];
    logic [7:0]  threshold    [4][16];
    logic [23:0] size         [4][16];
    logic [39:0] base         [4][16];
    logic [39:0] shared_row   [4][16];

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      for (int lane = 0; lane < 4; lane++) begin
        lane_first[lane]   = 2'(lane);
        lane_second[lane]  = 2'd0;
        lane_pair[lane]    = 1'b0;
        lane_feature[lane] = 4'(lane);
        lane_salt[lane]    = 64'd0;
      end
      epoch_shift = 5'd7;
      for (int bank = 0; bank < 4; bank++) begin
        for (int r = 0; r < 5; r++)
          row_seed[bank][r] = 16'(16'h1234 + 16'h1111 * r);
        for (int f = 0; f < 16; f++) begin
          threshold[bank][f]  = 8'd1;
          size[bank][f]       = 24'h01_0000;
          base[bank][f]       = 40'(f * 32'h0010_0000);
          shared_row[bank][f] = 40'(f * 32'h0010_0000 + 32'h000F_FFFF);
        end
      end
    endfunction

    function hfe_tb_config copy();
      hfe_tb_config duplicate = new();
      duplicate.lane_first   = lane_first;
      duplicate.lane_second  = lane_second;
      duplicate.lane_pair    = lane_pair;
      duplicate.lane_feature = lane_feature;
      duplicate.lane_salt    = lane_salt;
      duplicate.epoch_shift  = epoch_shift;
      duplicate.row_seed     = row_seed;
      duplicate.threshold    = threshold;
      duplicate.size         = size;
      duplicate.base         = base;
      duplicate.shared_row   = shared_row;
      return duplicate;
    endfunction

    function logic [63:0] lane_key(input logic [255:0] fields, input int lane);
      logic [63:0] first_field;
      logic [63:0] second_field;
      logic [63:0] key;
      first_field  = fields[64 * lane_first[lane] +: 64];
      second_field = fields[64 * lane_second[lane] +: 64];
      key = lane_pair[lane] ? (first_field ^ rotl64(second_field, 32)) : first_field;
      return key ^ lane_salt[lane];
    endfunction

    function logic [39:0] row_of(input int bank, input int feature, input logic [63:0] hash,
                                 input logic [7:0] count);
      if (count > threshold[bank][feature])
        return hashed_row(hash, size[bank][feature], base[bank][feature]);
      return shared_row[bank][feature];
    endfunction
  endclass

  // A configuration reset in traffic changes each register at its own cycle, so a key
  // in flight can see any mix of old and default values, register by register.
  function automatic bit row_of_mix(input hfe_tb_config first, input hfe_tb_config second,
                                    input int bank, input int feature, input logic [63:0] hash,
                                    input logic [7:0] count, input logic [39:0] row);
    hfe_tb_config pick [2];
    logic [39:0]  base;
    logic [39:0]  shared_row;
    pick[0] = first;
    pick[1] = second;
    for (int mix = 0; mix < 64; mix++) begin
      base       = {pick[(mix >> 2) & 1].base[bank][feature][39:32],
                    pick[(mix >> 3) & 1].base[bank][feature][31:0]};
      shared_row = {pick[(mix >> 4) & 1].shared_row[bank][feature][39:32],
                    pick[(mix >> 5) & 1].shared_row[bank][feature][31:0]};
      if (count > pick[mix & 1].threshold[bank][feature]) begin
        if (row == hashed_row(hash, pick[(mix >> 1) & 1].size[bank][feature], base))
          return 1'b1;
      end else if (row == shared_row) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // bank is 0 to 3, 4 for the broadcast window, -1 for the top
  function automatic register_kind_t decode_address(input logic [15:0] address, output int bank,
                                                    output int index);
    logic [11:0] offset;
    int          feature_offset;
    bank   = -1;
    index  = 0;
    offset = address[11:0];
    if (address[1:0] != 2'd0)
      return REG_UNMAPPED;
    if (address[15:12] == 4'd0) begin
      if (offset >= 12'h100)
        return REG_UNMAPPED;
      if (offset == 12'h000)
        return REG_ID;
      if (offset == 12'h004)
        return REG_STATUS;
      if (offset == 12'h008)
        return REG_EPOCH_SHIFT;
      if (offset == 12'h00C)
        return REG_ACTIVE_EPOCH_SHIFT;
      if (offset >= 12'h010 && offset < 12'h020) begin
        index = int'(offset - 12'h010) / 4;
        return REG_LANE_CTRL;
      end
      if (offset >= 12'h020 && offset < 12'h040) begin
        index = int'(offset - 12'h020) / 8;
        return offset[2] ? REG_LANE_SALT_HI : REG_LANE_SALT_LO;
      end
      if (offset == 12'h040)
        return REG_BEATS_IN;
      if (offset == 12'h044)
        return REG_BEATS_OUT;
      if (offset == 12'h048)
        return REG_DISPATCH_STALLS;
      if (offset == 12'h04C)
        return REG_OUTPUT_STALLS;
      return REG_UNMAPPED;
    end
    if (address[15:12] > 4'd5 || offset >= 12'h400)
      return REG_UNMAPPED;
    bank = int'(address[15:12]) - 1;
    if (offset <= 12'h010) begin
      index = int'(offset) / 4;
      return REG_ROW_SEED;
    end
    if (offset == 12'h020)
      return REG_KEYS;
    if (offset == 12'h024)
      return REG_ADMITTED;
    if (offset == 12'h028)
      return REG_FORWARDS;
    if (offset >= 12'h100 && offset < 12'h300) begin
      index = int'(offset - 12'h100) / 32;
      feature_offset = int'(offset - 12'h100) % 32;
      case (feature_offset)
        0:       return REG_THRESHOLD;
        4:       return REG_SIZE;
        8:       return REG_BASE_LO;
        12:      return REG_BASE_HI;
        16:      return REG_SHARED_LO;
        20:      return REG_SHARED_HI;
        default: return REG_UNMAPPED;
      endcase
    end
    return REG_UNMAPPED;
  endfunction

  // ==========================================================================
  // Block model
  // ==========================================================================

  class hfe_tb_model;
    hfe_tb_config registers;

    // loaded when a core reset or a BIST run ends
    int          active_shift;
    logic [15:0] active_seed [4][5];

    // sketch and timestamp tables, on unwrapped time
    logic [7:0]  counter       [4][4][128][7];
    longint      word_epoch    [4][4][128];
    bit          word_written  [4][4][128];
    longint      stamp_time    [4][128][4];
    bit          stamp_written [4][128][4];

    // statistics
    longint beats_in;
    longint beats_out;
    longint output_stalls;
    longint keys     [4];
    longint admitted [4];
    longint forwards [4];

    function new();
      registers = new();
      core_restart();
    endfunction

    // core reset or BIST run ended
    function void core_restart();
      active_shift = int'(registers.epoch_shift);
      active_seed  = registers.row_seed;
      for (int bank = 0; bank < 4; bank++) begin
        for (int r = 0; r < 4; r++)
          for (int word = 0; word < 128; word++)
            word_written[bank][r][word] = 1'b0;
        for (int word = 0; word < 128; word++)
          for (int slot = 0; slot < 4; slot++)
            stamp_written[bank][word][slot] = 1'b0;
        keys[bank]     = 0;
        admitted[bank] = 0;
        forwards[bank] = 0;
      end
      beats_in      = 0;
      beats_out     = 0;
      output_stalls = 0;
    endfunction

    // one accepted beat at unwrapped time stamp, keys applied in lane order
    function void apply_beat(input logic [255:0] fields, input longint stamp,
                             output key_result_t [3:0] results);
      longint      epoch;
      logic [6:0]  previous_word  [4][5];
      logic [1:0]  previous_slot  [4];
      bit          previous_valid [4];
      epoch = stamp >>> active_shift;
      for (int bank = 0; bank < 4; bank++)
        previous_valid[bank] = 1'b0;
      beats_in++;
      for (int lane = 0; lane < 4; lane++) begin
        key_result_t result;
        logic [15:0] row_value;
        logic [6:0]  word;
        logic [1:0]  slot;
        logic [6:0]  words [5];
        int          column;
        int          bank;
        int          feature;
        logic [7:0]  row_count [4];
        logic [7:0]  count;
        longint      gap;
        bit          forward;

        result.key     = registers.lane_key(fields, lane);
        result.hash    = key_hash(result.key);
        result.bank    = result.hash[1:0];
        result.feature = registers.lane_feature[lane];
        bank    = int'(result.bank);
        feature = int'(result.feature);

        // sketch rows
        for (int r = 0; r < 4; r++) begin
          row_value = row_hash(result.hash, active_seed[bank][r]);
          word      = row_value[6:0];
          column    = counter_index(row_value);
          words[r]  = word;
          if (!word_written[bank][r][word]) begin
            for (int j = 0; j < 7; j++)
              counter[bank][r][word][j] = 8'd0;
          end else begin
            gap = epoch - word_epoch[bank][r][word];
            for (int j = 0; j < 7; j++)
              counter[bank][r][word][j] = (gap >= 8) ? 8'd0 : (counter[bank][r][word][j] >> gap);
          end
          if (counter[bank][r][word][column] != 8'd255)
            counter[bank][r][word][column] = counter[bank][r][word][column] + 8'd1;
          word_epoch[bank][r][word]   = epoch;
          word_written[bank][r][word] = 1'b1;
          row_count[r] = counter[bank][r][word][column];
        end
        count = row_count[0];
        for (int r = 1; r < 4; r++)
          if (row_count[r] < count)
            count = row_count[r];
        result.count = count;

        // timestamp table
        row_value = row_hash(result.hash, active_seed[bank][4]);
        word      = row_value[6:0];
        slot      = row_value[8:7];
        words[4]  = word;
        gap = stamp - stamp_time[bank][word][slot];
        if (stamp_written[bank][word][slot] && gap < STAMP_WINDOW)
          result.age = 16'(gap);
        else
          result.age = AGE_UNSEEN;
        stamp_time[bank][word][slot]    = stamp;
        stamp_written[bank][word][slot] = 1'b1;

        // forward when the previous key of this bank in the beat shares a word
        forward = 1'b0;
        if (previous_valid[bank]) begin
          for (int r = 0; r < 4; r++)
            if (previous_word[bank][r] == words[r])
              forward = 1'b1;
          if (previous_word[bank][4] == words[4] && previous_slot[bank] == slot)
            forward = 1'b1;
        end
        previous_word[bank]  = words;
        previous_slot[bank]  = slot;
        previous_valid[bank] = 1'b1;
        result.forward = forward;

        // admission and row
        result.row = registers.row_of(bank, feature, result.hash, count);
        keys[bank]++;
        if (count > registers.threshold[bank][feature])
          admitted[bank]++;
        if (forward)
          forwards[bank]++;
        results[lane] = result;
      end
    endfunction

    // expected read data of a register that holds configuration, identity or a counter
    function bit expected_read(input logic [15:0] address, output logic [31:0] data);
      register_kind_t kind;
      int             bank;
      int             index;
      int             source;
      kind   = decode_address(address, bank, index);
      source = (bank == 4) ? 0 : bank;
      data   = 32'd0;
      case (kind)
        REG_ID:                 data = ID_VALUE;
        REG_EPOCH_SHIFT:        data = {27'd0, registers.epoch_shift};
        REG_ACTIVE_EPOCH_SHIFT: data = 32'(active_shift);
        REG_LANE_CTRL:          data = {20'd0, registers.lane_feature[index], 3'd0, registers.lane_pair[index],
                                        registers.lane_second[index], registers.lane_first[index]};
        REG_LANE_SALT_LO:       data = registers.lane_salt[index][31:0];
        REG_LANE_SALT_HI:       data = registers.lane_salt[index][63:32];
        REG_BEATS_IN:           data = 32'(beats_in);
        REG_BEATS_OUT:          data = 32'(beats_out);
        REG_OUTPUT_STALLS:      data = 32'(output_stalls);
        REG_ROW_SEED:           data = {16'd0, registers.row_seed[source][index]};
        REG_KEYS:               data = 32'(keys[source]);
        REG_ADMITTED:           data = 32'(admitted[source]);
        REG_FORWARDS:           data = 32'(forwards[source]);
        REG_THRESHOLD:          data = {24'd0, registers.threshold[source][index]};
        REG_SIZE:               data = {8'd0, registers.size[source][index]};
        REG_BASE_LO:            data = registers.base[source][index][31:0];
        REG_BASE_HI:            data = {24'd0, registers.base[source][index][39:32]};
        REG_SHARED_LO:          data = registers.shared_row[source][index][31:0];
        REG_SHARED_HI:          data = {24'd0, registers.shared_row[source][index][39:32]};
        default:                return 1'b0;
      endcase
      return 1'b1;
    endfunction

    // a write that the slave accepted with OKAY
    function void apply_write(input logic [15:0] address, input logic [31:0] data);
      register_kind_t kind;
      int             bank;
      int             index;
      int             first_bank;
      int             last_bank;
      kind = decode_address(address, bank, index);
      first_bank = (bank == 4) ? 0 : bank;
      last_bank  = (bank == 4) ? 3 : bank;
      case (kind)
        REG_EPOCH_SHIFT: begin
          if (data[4:0] < 5'd7)
            registers.epoch_shift = 5'd7;
          else if (data[4:0] > 5'd16)
            registers.epoch_shift = 5'd16;
          else
            registers.epoch_shift = data[4:0];
        end
        REG_LANE_CTRL: begin
          registers.lane_first[index]   = data[1:0];
          registers.lane_second[index]  = data[3:2];
          registers.lane_pair[index]    = data[4];
          registers.lane_feature[index] = data[11:8];
        end
        REG_LANE_SALT_LO: registers.lane_salt[index][31:0]  = data;
        REG_LANE_SALT_HI: registers.lane_salt[index][63:32] = data;
        default: begin
          for (int target = first_bank; target <= last_bank && target >= 0; target++) begin
            case (kind)
              REG_ROW_SEED:  registers.row_seed[target][index]         = data[15:0];
              REG_THRESHOLD: registers.threshold[target][index]        = data[7:0];
              REG_SIZE:      registers.size[target][index]             = data[23:0];
              REG_BASE_LO:   registers.base[target][index][31:0]       = data;
              REG_BASE_HI:   registers.base[target][index][39:32]      = data[7:0];
              REG_SHARED_LO: registers.shared_row[target][index][31:0] = data;
              REG_SHARED_HI: registers.shared_row[target][index][39:32] = data[7:0];
              default: ;
            endcase
          end
        end
      endcase
    endfunction
  endclass

  // ==========================================================================
  // Bench services
  // ==========================================================================

  // splitmix64, so a run's stimulus follows its seed alone
  class hfe_tb_random;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed;
    endfunction

    function logic [63:0] next();
      logic [63:0] mixed;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      return mixed ^ (mixed >> 31);
    endfunction

    function int below(input int limit);
      return int'(next() % 64'(limit));
    endfunction

    function bit percent(input int value);
      return below(100) < value;
    endfunction
  endclass

  class hfe_tb_report;
    int     errors;
    longint cycle;
    longint core_time;

    function new();
      errors    = 0;
      cycle     = 0;
      core_time = 0;
    endfunction

    function void fail(input string message);
      errors++;
      $display("CHECK FAIL cycle %0d C %0d: %s", cycle, core_time, message);
      if (errors >= 10) begin
        $display("stopped after %0d failed checks", errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void check(input bit condition, input string message);
      if (!condition)
        fail(message);
    endfunction
  endclass

  // keys chosen by bank, word and slot under the model's active seeds
  class hfe_tb_keys;
    hfe_tb_model  model;
    hfe_tb_random random;

    function new(input hfe_tb_model model_handle, input hfe_tb_random random_handle);
      model  = model_handle;
      random = random_handle;
    endfunction

    function int bank_of(input logic [63:0] key);
      logic [63:0] hash;
      hash = key_hash(key);
      return int'(hash[1:0]);
    endfunction

    function logic [15:0] row_value(input logic [63:0] key, input int r);
      logic [63:0] hash;
      hash = key_hash(key);
      return row_hash(hash, model.active_seed[int'(hash[1:0])][r]);
    endfunction

    function logic [6:0] word_of(input logic [63:0] key, input int r);
      logic [15:0] value;
      value = row_value(key, r);
      return value[6:0];
    endfunction

    function int column_of(input logic [63:0] key, input int r);
      return counter_index(row_value(key, r));
    endfunction

    function logic [1:0] slot_of(input logic [63:0] key);
      logic [15:0] value;
      value = row_value(key, 4);
      return value[8:7];
    endfunction

    function logic [63:0] in_bank(input int bank);
      logic [63:0] key;
      do
        key = random.next();
      while (bank_of(key) != bank);
      return key;
    endfunction

    function logic [63:0] not_in_bank(input int bank);
      logic [63:0] key;
      do
        key = random.next();
      while (bank_of(key) == bank);
      return key;
    endfunction

    // fields that give these keys under plain lanes (field l to lane l, no pair)
    function logic [255:0] fields_of(input logic [63:0] key0, input logic [63:0] key1,
                                     input logic [63:0] key2, input logic [63:0] key3);
      return {key3 ^ model.registers.lane_salt[3], key2 ^ model.registers.lane_salt[2],
              key1 ^ model.registers.lane_salt[1], key0 ^ model.registers.lane_salt[0]};
    endfunction

    function logic [255:0] beat_all(input logic [63:0] key);
      return fields_of(key, key, key, key);
    endfunction

    function logic [255:0] beat_alone(input logic [63:0] key);
      int bank;
      bank = bank_of(key);
      return fields_of(key, not_in_bank(bank), not_in_bank(bank), not_in_bank(bank));
    endfunction

    function logic [255:0] beat_pair(input logic [63:0] first, input logic [63:0] second);
      int bank;
      bank = bank_of(first);
      return fields_of(first, second, not_in_bank(bank), not_in_bank(bank));
    endfunction

    function logic [255:0] conflict_free();
      int rotation;
      rotation = random.below(4);
      return fields_of(in_bank(rotation), in_bank((rotation + 1) % 4), in_bank((rotation + 2) % 4),
                       in_bank((rotation + 3) % 4));
    endfunction

    function logic [255:0] one_bank(input int bank);
      return fields_of(in_bank(bank), in_bank(bank), in_bank(bank), in_bank(bank));
    endfunction

    // no sketch word or timestamp word in common with any chosen key of its bank
    function bit apart(input logic [63:0] key, input logic [63:0] chosen [$]);
      foreach (chosen[index]) begin
        if (bank_of(chosen[index]) != bank_of(key))
          continue;
        for (int r = 0; r < 5; r++)
          if (word_of(chosen[index], r) == word_of(key, r))
            return 1'b0;
      end
      return 1'b1;
    endfunction

    // same bank and the same word of sketch row r, nothing else shared
    function logic [63:0] word_partner(input logic [63:0] key, input int r, input bit same_column);
      logic [63:0] other;
      bit          found;
      do begin
        other = in_bank(bank_of(key));
        found = other != key && word_of(other, r) == word_of(key, r)
                && ((column_of(other, r) == column_of(key, r)) == same_column)
                && word_of(other, 4) != word_of(key, 4);
        for (int q = 0; q < 4; q++)
          if (q != r && word_of(other, q) == word_of(key, q))
            found = 1'b0;
      end while (!found);
      return other;
    endfunction

    // same bank and timestamp word, the same or another slot, sketch words apart
    function logic [63:0] stamp_partner(input logic [63:0] key, input bit same_slot);
      logic [63:0] other;
      bit          found;
      do begin
        other = in_bank(bank_of(key));
        found = other != key && word_of(other, 4) == word_of(key, 4)
                && ((slot_of(other) == slot_of(key)) == same_slot);
        for (int q = 0; q < 4; q++)
          if (word_of(other, q) == word_of(key, q))
            found = 1'b0;
      end while (!found);
      return other;
    endfunction
  endclass

endpackage
