// Reference model of the inline memory encryption block
package ime_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CREDITS = 4;
  localparam int MERGE_SLOT = 63;
  localparam logic [31:0] GF_REDUCE = 32'h0000_008D;
  localparam logic [31:0] CTR_LAST_GOOD = 32'hFFFF_FFFE;
  localparam logic [31:0] CTR_LOST = 32'hFFFF_FFFF;
  localparam logic [39:0] META_SPAN = 40'h10_0000_0000;

  typedef struct packed {
    logic [127:0] enc;
    logic [127:0] mac;
    logic [255:0] hpow;
  } ime_key_t;

  // AES-128

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1B : 8'h00);
  endfunction

  function automatic logic [7:0] gf8_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = '0;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= term;
      term = xtime(term);
    end
    return product;
  endfunction

  // Inverse as x^254, then the affine map
  function automatic logic [7:0] sbox_entry(input logic [7:0] value);
    logic [7:0] inverse;
    logic [7:0] power;
    logic [7:0] result;
    inverse = 8'h01;
    power = value;
    for (int i = 0; i < 8; i++) begin
      if (i != 0) inverse = gf8_mul(inverse, power);
      power = gf8_mul(power, power);
    end
    result = 8'h63;
    for (int r = 0; r < 5; r++) begin
      result ^= (inverse << r) | (inverse >> (8 - r));
    end
    return result;
  endfunction

  function automatic logic [2047:0] sbox_table();
    logic [2047:0] table_bits;
    for (int i = 0; i < 256; i++) table_bits[8*i +: 8] = sbox_entry(8'(i));
    return table_bits;
  endfunction

  localparam logic [2047:0] SBOX = sbox_table();

  function automatic logic [7:0] sbox(input logic [7:0] value);
    return SBOX[8*value +: 8];
  endfunction

  // Byte i of a 128-bit value, FIPS-197 byte 0 in bits [127:120]
  function automatic logic [7:0] byte_at(input logic [127:0] value, input int i);
    return value[127 - 8*i -: 8];
  endfunction

  function automatic logic [127:0] sub_shift(input logic [127:0] state);
    logic [127:0] result;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        result[127 - 8*(r + 4*c) -: 8] = sbox(byte_at(state, r + 4*((c + r) % 4)));
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] mix_columns(input logic [127:0] state);
    logic [127:0] result;
    logic [7:0] a0, a1, a2, a3;
    for (int c = 0; c < 4; c++) begin
      a0 = byte_at(state, 4*c);
      a1 = byte_at(state, 4*c + 1);
      a2 = byte_at(state, 4*c + 2);
      a3 = byte_at(state, 4*c + 3);
      result[127 - 32*c -: 8] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
      result[119 - 32*c -: 8] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
      result[111 - 32*c -: 8] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
      result[103 - 32*c -: 8] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
    end
    return result;
  endfunction

  function automatic logic [127:0] next_round_key(input logic [127:0] key, input logic [7:0] rcon);
    logic [31:0] w0, w1, w2, w3, temp;
    w0 = key[127:96];
    w1 = key[95:64];
    w2 = key[63:32];
    w3 = key[31:0];
    temp = {sbox(w3[23:16]) ^ rcon, sbox(w3[15:8]), sbox(w3[7:0]), sbox(w3[31:24])};
    w0 ^= temp;
    w1 ^= w0;
    w2 ^= w1;
    w3 ^= w2;
    return {w0, w1, w2, w3};
  endfunction

  function automatic logic [127:0] aes128_encrypt(input logic [127:0] key, input logic [127:0] plain);
    logic [127:0] state;
    logic [127:0] round_key;
    logic [7:0] rcon;
    state = plain ^ key;
    round_key = key;
    rcon = 8'h01;
    for (int round = 1; round <= 10; round++) begin
      round_key = next_round_key(round_key, rcon);
      rcon = xtime(rcon);
      state = sub_shift(state);
      if (round != 10) state = mix_columns(state);
      state ^= round_key;
    end
    return state;
  endfunction

  // GF(2^32) and the line hash

  function automatic logic [31:0] gf32_mul(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] product;
    logic [31:0] term;
    product = '0;
    term = a;
    for (int i = 0; i < 32; i++) begin
      if (b[i]) product ^= term;
      term = {term[30:0], 1'b0} ^ (term[31] ? GF_REDUCE : 32'h0);
    end
    return product;
  endfunction

  // {H^8, ..., H^1}, H^n in bits [32n-1:32n-32]
  function automatic logic [255:0] hash_powers(input logic [31:0] h);
    logic [255:0] powers;
    logic [31:0] power;
    power = h;
    for (int n = 1; n <= 8; n++) begin
      powers[32*n - 32 +: 32] = power;
      power = gf32_mul(power, h);
    end
    return powers;
  endfunction

  function automatic logic [31:0] hash_power(input logic [255:0] hpow, input int n);
    return hpow[32*n - 32 +: 32];
  endfunction

  // Per beat, S_b is the sum of c(8b+k) H^(8-k), and the hash is S_0 H^8 + S_1
  function automatic logic [31:0] line_hash(input logic [511:0] cipher, input logic [255:0] hpow);
    logic [31:0] beat_sum [2];
    for (int b = 0; b < 2; b++) begin
      beat_sum[b] = '0;
      for (int k = 0; k < 8; k++) begin
        beat_sum[b] ^= gf32_mul(cipher[32*(8*b + k) +: 32], hash_power(hpow, 8 - k));
      end
    end
    return gf32_mul(beat_sum[0], hash_power(hpow, 8)) ^ beat_sum[1];
  endfunction

  // Counter mode

  function automatic logic [127:0] counter_block(input logic [39:0] addr, input logic [31:0] ctr, input int index);
    return {addr, ctr, 53'd0, 3'(index)};
  endfunction

  function automatic logic [511:0] keystream(input logic [127:0] enc_key, input logic [39:0] addr, input logic [31:0] ctr);
    logic [511:0] stream;
    for (int i = 0; i < 4; i++) stream[128*i +: 128] = aes128_encrypt(enc_key, counter_block(addr, ctr, i));
    return stream;
  endfunction

  function automatic logic [31:0] mac_pad(input logic [127:0] mac_key, input logic [39:0] addr, input logic [31:0] ctr);
    logic [127:0] block;
    block = aes128_encrypt(mac_key, counter_block(addr, ctr, 4));
    return block[31:0];
  endfunction

  function automatic logic [31:0] line_tag(input logic [511:0] cipher, input ime_key_t key, input logic [39:0] addr,
                                           input logic [31:0] ctr);
    return line_hash(cipher, key.hpow) ^ mac_pad(key.mac, addr, ctr);
  endfunction

  function automatic logic [511:0] byte_mask(input logic [63:0] strobes);
    logic [511:0] mask;
    for (int j = 0; j < 64; j++) mask[8*j +: 8] = {8{strobes[j]}};
    return mask;
  endfunction

  function automatic logic [511:0] merge_bytes(input logic [511:0] old_line, input logic [511:0] new_line,
                                               input logic [63:0] strobes);
    logic [511:0] mask;
    mask = byte_mask(strobes);
    return (old_line & ~mask) | (new_line & mask);
  endfunction

  // Line and model state

  typedef enum int {
    LINE_FRESH,
    LINE_VALID,
    LINE_POISON,
    LINE_LOST
  } line_state_e;

  typedef enum int {
    READ_DATA,
    READ_POISON_MAC,
    READ_POISON_KEY,
    READ_POISON_LOST
  } read_outcome_e;

  typedef struct {
    logic [39:0] addr;
    logic [11:0] id;
    read_outcome_e outcome;
    logic [511:0] plain;
    bit timed;
  } read_expect_t;

  // A write accepted west and not yet seen east
  typedef struct {
    int serial;
    ime_key_t key;
    logic [511:0] plain;
    logic [63:0] known;
    bit inverted;
  } write_event_t;

  // One line: what the latest accepted write left (west) and what was last written east
  class ime_line;
    line_state_e state = LINE_FRESH;
    int serial = -1;
    logic [511:0] plain = '0;
    bit open = 0;
    bit merge_fail_open = 0;
    bit ctr_plan_known = 0;
    logic [31:0] ctr_plan = '0;
    write_event_t events [$];
    write_event_t last_written;
    bit written = 0;
    bit ctr_known = 0;
    logic [31:0] ctr = '0;
    bit tag_known = 0;
    logic [31:0] tag = '0;
    logic [31:0] ctr_history [$];
    logic [31:0] tag_history [$];
    logic [31:0] early_ctr [$];
    logic [31:0] early_tag [$];
  endclass

  // Keys, the memory image and the outcome that every accepted request must have
  class ime_ref_model;
    logic [39:0] ctr_base = '0;
    logic [39:0] mac_base = '0;
    ime_key_t key_value [64];
    int key_serial [64];
    bit key_valid [64];
    int serial_count = 0;
    ime_key_t loaded_keys [$];

    logic [511:0] mem [logic [39:0]];
    ime_line lines [logic [39:0]];
    read_expect_t expected [$];
    bit used [logic [103:0]];
    longint arrival [logic [39:0]];

    longint cycle = 0;
    int failures = 0;
    int err_mac = 0;
    int err_key = 0;
    int err_sat = 0;
    int merge_fail_min = 0;
    int merge_fail_max = 0;
    bit warn_expected = 0;

    int reads_accepted = 0;
    int reads_checked = 0;
    int reads_poisoned = 0;
    int writes_accepted = 0;
    int writes_dropped = 0;
    int writes_refused = 0;
    int data_writes_east = 0;
    int data_reads_east = 0;
    int meta_writes_east = 0;
    int meta_reads_east = 0;
    int words_checked = 0;
    int protocol_checks = 0;

    function new();
      for (int i = 0; i < 64; i++) begin
        key_value[i] = '0;
        key_serial[i] = 0;
        key_valid[i] = 0;
      end
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= 30) $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    endfunction

    function ime_line line_of(logic [39:0] addr);
      if (!lines.exists(addr)) lines[addr] = new;
      return lines[addr];
    endfunction

    // Memory image

    function logic [39:0] ctr_line(logic [39:0] addr);
      return ctr_base + {4'h0, addr[39:4]};
    endfunction

    function logic [39:0] mac_line(logic [39:0] addr);
      return mac_base + {4'h0, addr[39:4]};
    endfunction

    function bit in_region(logic [39:0] addr, logic [39:0] base);
      logic [39:0] offset;
      offset = addr - base;
      return offset < META_SPAN;
    endfunction

    function logic [511:0] mem_line(logic [39:0] addr);
      if (mem.exists(addr)) return mem[addr];
      return '0;
    endfunction

    function logic [31:0] mem_word(logic [39:0] addr, logic [3:0] word);
      logic [511:0] data;
      data = mem_line(addr);
      return data[32*word +: 32];
    endfunction

    function void set_mem_word(logic [39:0] addr, logic [3:0] word, logic [31:0] value);
      logic [511:0] data;
      data = mem_line(addr);
      data[32*word +: 32] = value;
      mem[addr] = data;
    endfunction

    // Configuration and keys

    function void set_bases(logic [39:0] ctr_value, logic [39:0] mac_value);
      ctr_base = ctr_value;
      mac_base = mac_value;
    endfunction

    // The serial names the key material, so the same key written again keeps its serial and counter reuse
    // under it is still caught
    function void key_load(int id, ime_key_t value);
      int serial;
      serial = 0;
      foreach (loaded_keys[i]) if (loaded_keys[i] == value) serial = i + 1;
      if (serial == 0) begin
        loaded_keys.push_back(value);
        serial_count++;
        serial = serial_count;
      end
      key_value[id] = value;
      key_serial[id] = serial;
      key_valid[id] = 0;
    endfunction

    function void key_set_valid(int id, bit value);
      key_valid[id] = value;
    endfunction

    // A core reset loses keys, buffers, caches and counts, and memory stays
    function void core_reset();
      for (int i = 0; i < 64; i++) key_valid[i] = 0;
      expected.delete();
      arrival.delete();
      foreach (lines[addr]) begin
        lines[addr].events.delete();
        lines[addr].open = 0;
        lines[addr].merge_fail_open = 0;
        lines[addr].ctr_plan_known = 0;
        lines[addr].ctr_known = 0;
        lines[addr].tag_known = 0;
        lines[addr].early_ctr.delete();
        lines[addr].early_tag.delete();
      end
      ctr_base = '0;
      mac_base = '0;
      err_mac = 0;
      err_key = 0;
      err_sat = 0;
      merge_fail_min = 0;
      merge_fail_max = 0;
      warn_expected = 0;
    endfunction

    // Write a valid line straight into the memory image, as if written long ago
    function void preset_line(logic [39:0] addr, int key_id, logic [511:0] plain, logic [31:0] ctr);
      ime_key_t key;
      logic [511:0] cipher;
      logic [31:0] tag;
      ime_line entry;
      key = key_value[key_id];
      cipher = plain ^ keystream(key.enc, addr, ctr);
      tag = line_tag(cipher, key, addr, ctr);
      mem[addr] = cipher;
      set_mem_word(ctr_line(addr), addr[3:0], ctr);
      set_mem_word(mac_line(addr), addr[3:0], tag);
      entry = line_of(addr);
      entry.state = LINE_VALID;
      entry.serial = key_serial[key_id];
      entry.plain = plain;
      entry.ctr_plan = ctr;
      entry.ctr_plan_known = 1;
      entry.ctr = ctr;
      entry.ctr_known = 1;
      entry.tag = tag;
      entry.tag_known = 1;
      entry.ctr_history.push_back(ctr);
      entry.tag_history.push_back(tag);
      used[{key_serial[key_id], addr, ctr}] = 1;
    endfunction

    // Bit flips in the memory image, after which the line no longer verifies
    function void tamper_data(logic [39:0] addr, int position);
      ime_line entry;
      logic [511:0] data;
      data = mem_line(addr);
      data[position] = ~data[position];
      mem[addr] = data;
      entry = line_of(addr);
      entry.state = LINE_POISON;
    endfunction

    function void tamper_ctr(logic [39:0] addr, int position);
      ime_line entry;
      logic [31:0] flip;
      flip = 32'h1 << position;
      entry = line_of(addr);
      if (!entry.ctr_known) begin
        entry.ctr = mem_word(ctr_line(addr), addr[3:0]);
        entry.ctr_known = 1;
      end
      set_mem_word(ctr_line(addr), addr[3:0], mem_word(ctr_line(addr), addr[3:0]) ^ flip);
      entry.ctr ^= flip;
      entry.ctr_plan ^= flip;
      entry.ctr_history.push_back(entry.ctr);
      entry.state = LINE_POISON;
    endfunction

    function void tamper_tag(logic [39:0] addr, int position);
      ime_line entry;
      logic [31:0] flip;
      flip = 32'h1 << position;
      entry = line_of(addr);
      set_mem_word(mac_line(addr), addr[3:0], mem_word(mac_line(addr), addr[3:0]) ^ flip);
      if (entry.tag_known) begin
        entry.tag ^= flip;
        entry.tag_history.push_back(entry.tag);
      end
      entry.state = LINE_POISON;
    endfunction

    // West side. The bench applies each request here when it queues it, in request order, so every
    // outcome is fixed before the block sees the request.

    // A partial write keeps the outcome fixed only if its merge read is certain to pass, or if the write
    // cannot meet an earlier one in the write buffer.
    function bit partial_ok(logic [39:0] addr, int key_id);
      ime_line entry;
      if (!lines.exists(addr)) return 1;
      entry = lines[addr];
      if (entry.state == LINE_LOST) return 0;
      if (entry.state == LINE_VALID && entry.serial == key_serial[key_id]) return 1;
      return !entry.open;
    endfunction

    // A line never written is checked against whatever memory holds, and passes by a 1 in 2^32 chance
    function bit fresh_line_passes(logic [39:0] addr, ime_key_t key);
      logic [31:0] ctr;
      ctr = mem_word(ctr_line(addr), addr[3:0]);
      return line_tag(mem_line(addr), key, addr, ctr) == mem_word(mac_line(addr), addr[3:0]);
    endfunction

    function read_expect_t accept_read(logic [39:0] addr, int key_id, logic [11:0] id, bit timed = 0);
      read_expect_t expect_read;
      ime_line entry;
      expect_read.addr = addr;
      expect_read.id = id;
      expect_read.plain = '0;
      expect_read.timed = timed;
      reads_accepted++;
      entry = line_of(addr);
      if (!key_valid[key_id]) begin
        expect_read.outcome = READ_POISON_KEY;
        err_key++;
      end else begin
        if (entry.merge_fail_open) merge_fail_min++;
        entry.merge_fail_open = 0;
        entry.open = 0;
        if (entry.state == LINE_LOST) begin
          expect_read.outcome = READ_POISON_LOST;
        end else if (entry.state == LINE_VALID && entry.serial == key_serial[key_id]) begin
          expect_read.outcome = READ_DATA;
          expect_read.plain = entry.plain;
        end else if (entry.state == LINE_FRESH && fresh_line_passes(addr, key_value[key_id])) begin
          expect_read.outcome = READ_DATA;
          expect_read.plain = mem_line(addr) ^ keystream(key_value[key_id].enc, addr, mem_word(ctr_line(addr), addr[3:0]));
        end else begin
          expect_read.outcome = READ_POISON_MAC;
          err_mac++;
        end
      end
      expected.push_back(expect_read);
      return expect_read;
    endfunction

    function void accept_write(logic [39:0] addr, int key_id, logic [511:0] data, logic [63:0] strobes);
      ime_line entry;
      write_event_t write_event;
      int serial;
      if (!key_valid[key_id]) begin
        err_key++;
        writes_dropped++;
        return;
      end
      writes_accepted++;
      entry = line_of(addr);
      serial = key_serial[key_id];
      if (entry.merge_fail_open && entry.serial != serial) merge_fail_min++;
      entry.merge_fail_open = 0;
      if (!entry.ctr_plan_known) begin
        entry.ctr_plan = mem_word(ctr_line(addr), addr[3:0]);
        entry.ctr_plan_known = 1;
      end

      // Saturated counter: refused, the lost-write mark stays
      if (entry.state == LINE_LOST || entry.ctr_plan >= CTR_LAST_GOOD) begin
        err_sat++;
        writes_refused++;
        entry.ctr_plan = CTR_LOST;
        entry.state = LINE_LOST;
        entry.open = 1;
        return;
      end
      entry.ctr_plan++;
      if (entry.ctr_plan[31]) warn_expected = 1;

      write_event.serial = serial;
      write_event.key = key_value[key_id];
      write_event.known = '1;
      write_event.inverted = 0;
      if (&strobes) begin
        entry.plain = data;
        entry.state = LINE_VALID;
      end else if (entry.state == LINE_VALID && entry.serial == serial) begin
        entry.plain = merge_bytes(entry.plain, data, strobes);
      end else begin
        // A line open under another key cannot take this write, so its merge read fails for certain
        if (entry.open && entry.serial == serial) fail($sformatf("bench: partial write to %h cannot be predicted", addr));
        entry.plain = merge_bytes(entry.plain, data, strobes);
        entry.state = LINE_POISON;
        write_event.known = strobes;
        write_event.inverted = 1;
        merge_fail_max++;
        entry.merge_fail_open = 1;
      end
      entry.serial = serial;
      entry.open = 1;
      write_event.plain = entry.plain;
      entry.events.push_back(write_event);
    endfunction

    // Merge window. The bench calls these only where the interface specification fixes the outcome.

    // The write directly follows a write of the same line and key, and the bench holds that write's last
    // beat until this request has been offered, so the two leave as one line write under one counter
    function void accept_merged_write(logic [39:0] addr, int key_id, logic [511:0] data, logic [63:0] strobes);
      ime_line entry;
      write_event_t write_event;
      entry = line_of(addr);
      if (!key_valid[key_id] || !entry.open || entry.state == LINE_LOST || entry.events.size() == 0
          || entry.events[entry.events.size() - 1].serial != key_serial[key_id]) begin
        fail($sformatf("bench: write to %h has no open line of its key to merge into", addr));
        return;
      end
      writes_accepted++;
      write_event = entry.events.pop_back();
      entry.plain = merge_bytes(entry.plain, data, strobes);
      write_event.plain = entry.plain;

      // Partial writes to a line without valid data: together they may cover it, and then no merge read runs
      if (write_event.inverted) begin
        write_event.known |= strobes;
        if (&write_event.known) begin
          write_event.inverted = 0;
          entry.state = LINE_VALID;
          merge_fail_max--;
          entry.merge_fail_open = 0;
        end
      end
      entry.events.push_back(write_event);
    endfunction

    // The write command that carries the line's pending writes has been accepted east, so the line is
    // closed and a failed merge read of it has been counted
    function void line_sent(logic [39:0] addr);
      ime_line entry;
      entry = line_of(addr);
      entry.open = 0;
      if (entry.merge_fail_open) merge_fail_min++;
      entry.merge_fail_open = 0;
    endfunction

    // East side

    function void check_response(logic [11:0] id, bit poison, logic [511:0] data);
      read_expect_t expect_read;
      bit poison_expected;
      if (expected.size() == 0) begin
        fail($sformatf("read response id %h with no read outstanding", id));
        return;
      end
      expect_read = expected.pop_front();
      reads_checked++;
      if (poison) reads_poisoned++;
      poison_expected = expect_read.outcome != READ_DATA;
      if (id !== expect_read.id) begin
        fail($sformatf("read of %h: response id %h, expected %h (order)", expect_read.addr, id, expect_read.id));
      end else if (poison !== poison_expected) begin
        fail($sformatf("read of %h id %h: poison %0d, expected %s", expect_read.addr, id, poison,
                       expect_read.outcome.name()));
      end else if (poison && data !== '0) begin
        fail($sformatf("read of %h id %h: poisoned response carries data", expect_read.addr, id));
      end else if (!poison && data !== expect_read.plain) begin
        fail($sformatf("read of %h id %h: data %h, expected %h", expect_read.addr, id, data, expect_read.plain));
      end
    endfunction

    function logic [39:0] region_line(logic [39:0] meta_addr, logic [39:0] base, int word);
      logic [39:0] offset;
      offset = meta_addr - base;
      return {offset[35:0], 4'(word)};
    endfunction

    // A write-back mid-run may still hold an older value of a word, so only the end-of-run check is exact
    function void check_meta_write(logic [39:0] addr, logic [511:0] data, bit is_ctr);
      logic [511:0] old_data;
      logic [39:0] data_addr;
      logic [31:0] value;
      logic [31:0] old_value;
      ime_line entry;
      bit found;
      int bad_words;
      int copies;
      logic [39:0] copy_addr;
      old_data = mem_line(addr);
      bad_words = 0;
      meta_writes_east++;
      for (int w = 0; w < 16; w++) begin
        data_addr = region_line(addr, is_ctr ? ctr_base : mac_base, w);
        value = data[32*w +: 32];
        old_value = old_data[32*w +: 32];
        words_checked++;
        if (is_ctr && lines.exists(data_addr) && !lines[data_addr].ctr_known) begin
          lines[data_addr].ctr = old_value;
          lines[data_addr].ctr_known = 1;
        end
        if (value == old_value) continue;
        if (!lines.exists(data_addr)) begin
          fail($sformatf("%s write-back %h changes word %0d of %h, never written", is_ctr ? "counter" : "tag",
                         addr, w, data_addr));
          continue;
        end
        entry = lines[data_addr];
        found = 0;
        if (is_ctr) begin
          foreach (entry.ctr_history[i]) if (entry.ctr_history[i] == value) found = 1;
          if (value == CTR_LOST && entry.state == LINE_LOST) found = 1;
        end else begin
          foreach (entry.tag_history[i]) if (entry.tag_history[i] == value) found = 1;
        end
        // The update may reach the cache, and be evicted, before its data command is complete east
        if (!found && entry.events.size() > 0) begin
          if (is_ctr) entry.early_ctr.push_back(value);
          else entry.early_tag.push_back(value);
          found = 1;
        end
        if (!found) begin
          fail($sformatf("%s write-back %h: word %0d (line %h) is %h, never issued", is_ctr ? "counter" : "tag",
                         addr, w, data_addr, value));
          bad_words++;
        end
      end
      if (bad_words > 0) begin
        copies = 0;
        foreach (mem[other]) begin
          if (other != addr && mem[other] == data) begin
            if (copies == 0) copy_addr = other;
            copies++;
          end
        end
        if (copies > 0) fail($sformatf("write-back %h carries the contents of %h (%0d lines hold them)", addr, copy_addr, copies));
      end
    endfunction

    function int match_event(ime_line entry, logic [39:0] addr, logic [511:0] cipher, logic [31:0] ctr);
      logic [511:0] plain;
      logic [511:0] mask;
      for (int j = 0; j < entry.events.size(); j++) begin
        plain = cipher ^ keystream(entry.events[j].key.enc, addr, ctr);
        mask = byte_mask(entry.events[j].known);
        if (((plain ^ entry.events[j].plain) & mask) == '0) return j;
      end
      return -1;
    endfunction

    function void east_write(logic [39:0] addr, logic [511:0] data);
      ime_line entry;
      logic [31:0] ctr;
      logic [31:0] tag;
      int match;
      write_event_t write_event;
      if (in_region(addr, ctr_base)) begin
        check_meta_write(addr, data, 1);
        mem[addr] = data;
        return;
      end
      if (in_region(addr, mac_base)) begin
        check_meta_write(addr, data, 0);
        mem[addr] = data;
        return;
      end
      data_writes_east++;
      if (!lines.exists(addr) || lines[addr].events.size() == 0) begin
        fail($sformatf("write command to %h with no write pending there", addr));
        mem[addr] = data;
        return;
      end
      entry = lines[addr];
      if (!entry.ctr_known) begin
        entry.ctr = mem_word(ctr_line(addr), addr[3:0]);
        entry.ctr_known = 1;
      end
      if (entry.ctr >= CTR_LAST_GOOD) begin
        fail($sformatf("write command to %h with its counter at %h (saturated)", addr, entry.ctr));
      end
      ctr = entry.ctr + 1;
      match = match_event(entry, addr, data, ctr);
      for (int delta = -3; delta <= 4 && match < 0; delta++) begin
        if (delta != 1) begin
          match = match_event(entry, addr, data, entry.ctr + delta);
          if (match >= 0) begin
            fail($sformatf("write command to %h encrypted with counter %h, expected %h", addr, entry.ctr + delta, ctr));
            ctr = entry.ctr + delta;
          end
        end
      end
      if (match < 0) begin
        fail($sformatf("write command to %h (counter %h) matches none of %0d pending writes", addr, ctr,
                       entry.events.size()));
        mem[addr] = data;
        return;
      end
      write_event = entry.events[match];
      for (int j = 0; j <= match; j++) void'(entry.events.pop_front());
      entry.last_written = write_event;
      entry.written = 1;
      if (used.exists({write_event.serial, addr, ctr})) begin
        fail($sformatf("key %0d, line %h, counter %h used twice", write_event.serial, addr, ctr));
      end
      used[{write_event.serial, addr, ctr}] = 1;
      tag = line_tag(data, write_event.key, addr, ctr);
      if (write_event.inverted) tag = ~tag;
      entry.ctr = ctr;
      entry.tag = tag;
      entry.tag_known = 1;
      entry.ctr_history.push_back(ctr);
      entry.tag_history.push_back(tag);
      for (int i = entry.early_ctr.size() - 1; i >= 0; i--) if (entry.early_ctr[i] == ctr) entry.early_ctr.delete(i);
      for (int i = entry.early_tag.size() - 1; i >= 0; i--) if (entry.early_tag[i] == tag) entry.early_tag.delete(i);
      mem[addr] = data;
    endfunction

    function logic [511:0] east_read(logic [39:0] addr, logic [7:0] id);
      bit is_meta;
      is_meta = in_region(addr, ctr_base) || in_region(addr, mac_base);
      if (is_meta) meta_reads_east++;
      else data_reads_east++;
      if (is_meta && id < 64) fail($sformatf("metadata read %h with slot id %0d", addr, id));
      if (!is_meta && id >= 64) fail($sformatf("data read %h with metadata id %0d", addr, id));
      return mem_line(addr);
    endfunction

    function bit same_write(write_event_t first, write_event_t second);
      return first.serial == second.serial && first.plain == second.plain && first.known == second.known &&
             first.inverted == second.inverted;
    endfunction

    // End of run, after the block is idle and flushed
    function void final_check();
      ime_line entry;
      logic [31:0] ctr_expected;
      foreach (lines[addr]) begin
        entry = lines[addr];
        if (entry.merge_fail_open) merge_fail_min++;
        entry.merge_fail_open = 0;
        // A write that left the line as it was may have merged without a trace
        while (entry.events.size() > 0 && entry.written && same_write(entry.events[0], entry.last_written)) begin
          void'(entry.events.pop_front());
        end
        if (entry.events.size() != 0) begin
          fail($sformatf("line %h: %0d accepted writes never written east", addr, entry.events.size()));
        end
        foreach (entry.early_ctr[i]) fail($sformatf("line %h: counter %h written back, never issued", addr, entry.early_ctr[i]));
        foreach (entry.early_tag[i]) fail($sformatf("line %h: tag %h written back, never issued", addr, entry.early_tag[i]));
        if (entry.state == LINE_LOST) begin
          ctr_expected = CTR_LOST;
        end else begin
          ctr_expected = entry.ctr;
        end
        if ((entry.ctr_known || entry.state == LINE_LOST) && mem_word(ctr_line(addr), addr[3:0]) != ctr_expected) begin
          fail($sformatf("line %h: counter in memory %h, expected %h", addr, mem_word(ctr_line(addr), addr[3:0]),
                         ctr_expected));
        end
        if (entry.tag_known && mem_word(mac_line(addr), addr[3:0]) != entry.tag) begin
          fail($sformatf("line %h: tag in memory %h, expected %h", addr, mem_word(mac_line(addr), addr[3:0]),
                         entry.tag));
        end
      end
    endfunction

  endclass

  // The one model that the bench's modules share
  ime_ref_model model;

endpackage
