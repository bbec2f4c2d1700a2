`timescale 1ns/1ps

// Reference model: lookup arithmetic and the external table image
package ecmp_ref_pkg;

  typedef struct packed {
    bit       bad;
    bit [9:0] bucket;
    bit [6:0] slice;
    bit [2:0] offset;
    bit [2:0] bank;
  } lookup_t;

  typedef struct packed {
    bit [1:0]  status;
    bit [15:0] member;
  } outcome_t;

  localparam bit [1:0] STATUS_OK = 2'd0;
  localparam bit [1:0] STATUS_BAD_SIZE = 2'd1;
  localparam bit [1:0] STATUS_READ_ERROR = 2'd2;

  // Lookup arithmetic

  function automatic bit size_is_bad(bit [10:0] size);
    return size == 11'd0 || size > 11'd1024;
  endfunction

  function automatic lookup_t lookup(bit [15:0] group, bit [10:0] size, bit [31:0] hash);
    lookup_t result;
    bit [26:0] product;
    result = '0;
    if (size_is_bad(size)) begin
      result.bad = 1'b1;
      result.bank = group[2:0];
      return result;
    end
    product = 27'(hash[31:16]) * 27'(size);
    result.bucket = product[25:16];
    result.slice = result.bucket[9:3];
    result.offset = result.bucket[2:0];
    result.bank = group[2:0] ^ result.slice[2:0];
    return result;
  endfunction

  function automatic bit [22:0] slice_key(bit [15:0] group, bit [6:0] slice);
    return {group, slice};
  endfunction

  function automatic bit [2:0] key_bank(bit [22:0] key);
    return key[9:7] ^ key[2:0];
  endfunction

  function automatic bit [39:0] slice_address(bit [12:0] base, bit [15:0] group, bit [6:0] slice);
    return {base, group, slice, 4'b0000};
  endfunction

  function automatic bit [15:0] member_of(bit [127:0] word, bit [2:0] offset);
    return word[16 * offset +: 16];
  endfunction

  function automatic bit [33:0] result_word(bit [1:0] status, bit [15:0] tag, bit [15:0] member);
    return {status, tag, member};
  endfunction

  // A hash whose upper half lands on the given bucket of a group of this size
  function automatic bit [31:0] hash_for_bucket(bit [10:0] size, bit [9:0] bucket, bit [31:0] noise);
    int unsigned low;
    int unsigned high;
    int unsigned upper;
    low = (int'(bucket) * 65536 + int'(size) - 1) / int'(size);
    high = ((int'(bucket) + 1) * 65536 + int'(size) - 1) / int'(size) - 1;
    if (high > 65535) high = 65535;
    upper = low + (noise[31:16] % (high - low + 1));
    return {upper[15:0], noise[15:0]};
  endfunction

  // Random numbers and mixing

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic bit [31:0] next_random(inout bit [63:0] state);
    if (state == 64'd0) state = 64'h2545_F491_4F6C_DD1D;
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32] ^ state[31:0];
  endfunction

  // Table image
  //
  // Member data is a hash of the slice address and a generation count. A
  // table change is modelled by raising the generation of one group or of
  // every group, so every earlier image can still be recomputed.

  int unsigned change_count;
  int unsigned all_change_log [$];
  int unsigned group_change_log [int][$];
  bit poisoned_address [bit [39:0]];
  int unsigned poison_per_mille;
  bit [63:0] poison_salt;

  // Base epochs: entry 0 is the reset base, a new entry per accepted base
  // write or core reset
  bit [12:0] base_epochs [$];
  int confirmed_epoch;

  // Change index covered by the last confirmed command of each scope
  int unsigned confirmed_all_change;
  int unsigned confirmed_group_change [int];

  function automatic void image_reset();
    change_count = 0;
    all_change_log.delete();
    group_change_log.delete();
    poisoned_address.delete();
    poison_per_mille = 0;
    poison_salt = 64'h5EED_F00D_D0C0_FFEE;
    base_epochs.delete();
    base_epochs.push_back(13'd0);
    confirmed_epoch = 0;
    confirmed_all_change = 0;
    confirmed_group_change.delete();
  endfunction

  function automatic int unsigned generation_at(bit [15:0] group, int unsigned change_index);
    int unsigned count;
    count = 0;
    foreach (all_change_log[i]) begin
      if (all_change_log[i] <= change_index) count++;
    end
    if (group_change_log.exists(int'(group))) begin
      for (int i = 0; i < group_change_log[int'(group)].size(); i++) begin
        if (group_change_log[int'(group)][i] <= change_index) count++;
      end
    end
    return count;
  endfunction

  function automatic int unsigned generation_now(bit [15:0] group);
    return generation_at(group, change_count);
  endfunction

  function automatic void change_group(bit [15:0] group);
    change_count++;
    group_change_log[int'(group)].push_back(change_count);
  endfunction

  function automatic void change_all();
    change_count++;
    all_change_log.push_back(change_count);
  endfunction

  function automatic bit [127:0] table_word(bit [39:0] address, int unsigned generation);
    bit [63:0] seed;
    seed = mix64({24'h0EC3, address} ^ (64'(generation) << 44));
    return {mix64(seed ^ 64'h1), mix64(seed ^ 64'h2)};
  endfunction

  function automatic bit address_poisoned(bit [39:0] address);
    bit [63:0] mixed;
    if (poisoned_address.exists(address)) return 1'b1;
    if (poison_per_mille == 0) return 1'b0;
    mixed = mix64({24'h0, address} ^ poison_salt);
    return (mixed[31:0] % 1000) < poison_per_mille;
  endfunction

  // What the memory holds at an address right now
  function automatic bit [127:0] memory_word(bit [39:0] address);
    return table_word(address, generation_now(address[26:11]));
  endfunction

  function automatic outcome_t expected(lookup_t look, bit [15:0] group, bit [12:0] base,
                                        int unsigned generation);
    outcome_t result;
    bit [39:0] address;
    if (look.bad) begin
      result.status = STATUS_BAD_SIZE;
      result.member = 16'd0;
      return result;
    end
    address = slice_address(base, group, look.slice);
    if (address_poisoned(address)) begin
      result.status = STATUS_READ_ERROR;
      result.member = 16'd0;
      return result;
    end
    result.status = STATUS_OK;
    result.member = member_of(table_word(address, generation), look.offset);
    return result;
  endfunction

  // Command bookkeeping

  function automatic int add_base_epoch(bit [12:0] base);
    base_epochs.push_back(base);
    return base_epochs.size() - 1;
  endfunction

  function automatic int last_epoch();
    return base_epochs.size() - 1;
  endfunction

  // Oldest generation that a request of this group transferred now may see
  function automatic int unsigned confirmed_generation(bit [15:0] group);
    int unsigned change_index;
    change_index = confirmed_all_change;
    if (confirmed_group_change.exists(int'(group)) && confirmed_group_change[int'(group)] > change_index) begin
      change_index = confirmed_group_change[int'(group)];
    end
    return generation_at(group, change_index);
  endfunction

  function automatic void confirm_group(bit [15:0] group, int unsigned change_index);
    if (!confirmed_group_change.exists(int'(group)) || confirmed_group_change[int'(group)] < change_index) begin
      confirmed_group_change[int'(group)] = change_index;
    end
  endfunction

  function automatic void confirm_all(int unsigned change_index, int epoch);
    if (change_index > confirmed_all_change) confirmed_all_change = change_index;
    if (epoch > confirmed_epoch) confirmed_epoch = epoch;
  endfunction

  // A core reset empties the cache and the pending-miss tables and sets the
  // core's base to 0
  function automatic void core_reset();
    confirmed_epoch = add_base_epoch(13'd0);
    confirmed_all_change = change_count;
  endfunction

  // Hand-computed cases; returns the number of mismatches
  function automatic int self_test();
    int failures;
    lookup_t look;
    outcome_t outcome;
    bit [127:0] word;
    bit [31:0] hash;
    failures = 0;

    look = lookup(16'h1234, 11'd1024, 32'hFFFF_0000);
    if (look.bad !== 1'b0 || look.bucket !== 10'd1023 || look.slice !== 7'd127 ||
        look.offset !== 3'd7 || look.bank !== 3'd3) begin
      $display("ERROR reference model: size 1024, hash FFFF0000 gave bucket %0d slice %0d offset %0d bank %0d",
               look.bucket, look.slice, look.offset, look.bank);
      failures++;
    end

    look = lookup(16'h00FF, 11'd100, 32'h4000_1234);
    if (look.bucket !== 10'd25 || look.slice !== 7'd3 || look.offset !== 3'd1 || look.bank !== 3'd4) begin
      $display("ERROR reference model: size 100, hash 40001234 gave bucket %0d slice %0d offset %0d bank %0d",
               look.bucket, look.slice, look.offset, look.bank);
      failures++;
    end

    look = lookup(16'hA5A6, 11'd7, 32'h8000_FFFF);
    if (look.bucket !== 10'd3 || look.slice !== 7'd0 || look.offset !== 3'd3 || look.bank !== 3'd6) begin
      $display("ERROR reference model: size 7, hash 8000FFFF gave bucket %0d bank %0d", look.bucket, look.bank);
      failures++;
    end

    look = lookup(16'h0001, 11'd1, 32'hFFFF_FFFF);
    if (look.bucket !== 10'd0 || look.bank !== 3'd1) begin
      $display("ERROR reference model: size 1 gave bucket %0d bank %0d", look.bucket, look.bank);
      failures++;
    end

    look = lookup(16'h0C0B, 11'd0, 32'h1234_5678);
    if (look.bad !== 1'b1 || look.bank !== 3'd3) begin
      $display("ERROR reference model: size 0 not bad or bank %0d", look.bank);
      failures++;
    end

    look = lookup(16'h0C0E, 11'd1025, 32'h1234_5678);
    if (look.bad !== 1'b1 || look.bank !== 3'd6) begin
      $display("ERROR reference model: size 1025 not bad or bank %0d", look.bank);
      failures++;
    end

    look = lookup(16'h0C0E, 11'd2047, 32'h0);
    if (look.bad !== 1'b1) begin
      $display("ERROR reference model: size 2047 not bad");
      failures++;
    end

    if (slice_address(13'h1ABC, 16'h1234, 7'd127) !== 40'hD5_E091_A7F0) begin
      $display("ERROR reference model: address %h", slice_address(13'h1ABC, 16'h1234, 7'd127));
      failures++;
    end

    look = lookup(16'h1234, 11'd100, 32'h8000_0000);
    if (look.bucket !== 10'd50 || look.slice !== 7'd6 || look.offset !== 3'd2 || look.bank !== 3'd2 ||
        slice_address(13'h0001, 16'h1234, look.slice) !== 40'h00_0891_A060) begin
      $display("ERROR reference model: group 1234, size 100, hash 80000000 gave bucket %0d bank %0d address %h",
               look.bucket, look.bank, slice_address(13'h0001, 16'h1234, look.slice));
      failures++;
    end

    if (key_bank(slice_key(16'h1234, 7'd127)) !== 3'd3) begin
      $display("ERROR reference model: key bank %0d", key_bank(slice_key(16'h1234, 7'd127)));
      failures++;
    end

    word = 128'h7777_6666_5555_4444_3333_2222_1111_0000;
    if (member_of(word, 3'd3) !== 16'h3333 || member_of(word, 3'd7) !== 16'h7777 ||
        member_of(word, 3'd0) !== 16'h0000) begin
      $display("ERROR reference model: member extraction");
      failures++;
    end

    if (result_word(STATUS_READ_ERROR, 16'hBEEF, 16'h0) !== 34'h2_BEEF_0000 ||
        result_word(STATUS_OK, 16'h0001, 16'hCAFE) !== 34'h0_0001_CAFE) begin
      $display("ERROR reference model: result word packing");
      failures++;
    end

    hash = hash_for_bucket(11'd100, 10'd99, 32'hFFFF_FFFF);
    if (lookup(16'h0, 11'd100, hash).bucket !== 10'd99) begin
      $display("ERROR reference model: hash %h for bucket 99 of 100", hash);
      failures++;
    end
    hash = hash_for_bucket(11'd1000, 10'd0, 32'h0);
    if (lookup(16'h0, 11'd1000, hash).bucket !== 10'd0) begin
      $display("ERROR reference model: hash %h for bucket 0 of 1000", hash);
      failures++;
    end

    // Image: generations, poison and the expected outcome
    image_reset();
    change_group(16'h0042);
    change_all();
    change_group(16'h0042);
    if (generation_now(16'h0042) != 3 || generation_now(16'h0043) != 1 ||
        generation_at(16'h0042, 1) != 1 || generation_at(16'h0043, 1) != 0) begin
      $display("ERROR reference model: generation count");
      failures++;
    end
    confirm_group(16'h0042, 1);
    if (confirmed_generation(16'h0042) != 1 || confirmed_generation(16'h0043) != 0) begin
      $display("ERROR reference model: confirmed generation");
      failures++;
    end
    poisoned_address[slice_address(13'h0001, 16'h0042, 7'd0)] = 1'b1;
    outcome = expected(lookup(16'h0042, 11'd8, 32'h0), 16'h0042, 13'h0001, 3);
    if (outcome.status !== STATUS_READ_ERROR || outcome.member !== 16'd0) begin
      $display("ERROR reference model: poisoned slice gave status %0d", outcome.status);
      failures++;
    end
    outcome = expected(lookup(16'h0042, 11'd8, 32'hE000_0000), 16'h0042, 13'h0002, 3);
    word = table_word(40'h00_1002_1000, 3);
    if (outcome.status !== STATUS_OK || outcome.member !== word[127:112]) begin
      $display("ERROR reference model: member %h, table gives %h", outcome.member, word[127:112]);
      failures++;
    end
    if (table_word(40'h00_1002_1000, 3) == table_word(40'h00_1002_1000, 2) ||
        table_word(40'h00_1002_1000, 3) == table_word(40'h00_1002_1010, 3)) begin
      $display("ERROR reference model: table image does not change with generation or address");
      failures++;
    end
    image_reset();
    return failures;
  endfunction

endpackage
