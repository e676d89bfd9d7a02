// Reference model of the replay engine, written from the interface specification
`timescale 1ns / 1ps

package replay_model_pkg;

  localparam int BLOCK_BYTES = 512;
  localparam int BEAT_BYTES = 64;
  localparam int SEGMENT_BYTES = 20;
  localparam int HEADER_BYTES = 16;
  localparam int QUEUE_ENTRIES = 256;
  localparam longint unsigned DELTA_MAX = 64'hFFFF_FFFF;
  localparam int unsigned COUNT_MAX = 32'hFFFF;

  // ERR_CAUSE and IRQ_STATUS bits
  localparam int CAUSE_LENGTH = 1;
  localparam int CAUSE_RESPONSE = 2;
  localparam int CAUSE_TRUNCATED = 4;
  localparam int IRQ_DONE = 1;
  localparam int IRQ_ERROR = 2;
  localparam int IRQ_PUSH_LOST = 4;

  // Register map
  localparam logic [11:0] REG_INFO = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PACE_SCALE = 12'h00C;
  localparam logic [11:0] REG_PACE_SLACK = 12'h010;
  localparam logic [11:0] REG_MAX_CAPLEN = 12'h014;
  localparam logic [11:0] REG_AXI_ATTR = 12'h018;
  localparam logic [11:0] REG_EXT_LO = 12'h020;
  localparam logic [11:0] REG_EXT_HI = 12'h024;
  localparam logic [11:0] REG_EXT_FREE = 12'h028;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h030;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h034;
  localparam logic [11:0] REG_ERR_CAUSE = 12'h038;
  localparam logic [11:0] REG_PKT_COUNT = 12'h040;
  localparam logic [11:0] REG_ZERO_COUNT = 12'h044;
  localparam logic [11:0] REG_LATE_COUNT = 12'h048;

  // Register fields
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_RATE = 32'h2;
  localparam logic [31:0] CTRL_APPLY = 32'h8000_0000;
  localparam logic [31:0] STATUS_STATE = 32'h3;
  localparam logic [31:0] STATUS_ACTIVE_RATE = 32'h4;
  localparam logic [31:0] STATUS_APPLY_BUSY = 32'h8;
  localparam logic [31:0] STATUS_PUSH_BUSY = 32'h10;
  localparam logic [31:0] STATUS_RATE_REFUSED = 32'h20;
  localparam logic [31:0] STATUS_REPLAY_RESET = 32'h40;

  // Reset values
  localparam logic [31:0] RESET_PACE_SLACK = 32'd256;
  localparam logic [31:0] RESET_MAX_CAPLEN = 32'd9600;
  localparam logic [31:0] RESET_AXI_ATTR = 32'h3;

  // Extent word
  function automatic logic [63:0] extent_word(longint unsigned block, int unsigned count,
                                              int unsigned last_m1, bit eos,
                                              logic [6:0] reserved = '0);
    logic [63:0] word;
    word = '0;
    word[30:0] = block[30:0];
    word[31] = reserved[0];
    word[47:32] = 16'(count - 1);
    word[56:48] = 9'(last_m1);
    word[62:57] = reserved[6:1];
    word[63] = eos;
    return word;
  endfunction

  // Random numbers (xorshift64*), so every simulator draws the same streams
  class random_c;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      if (limit == 0)
        return 0;
      value = next() >> 16;
      return int'(value % longint'(limit));
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // Staging memory, sparse, one 512-bit beat per entry
  class staging_c;
    logic [511:0] beats [longint unsigned];
    int unsigned error_beat [longint unsigned];

    function void clear();
      beats.delete();
      error_beat.delete();
    endfunction

    function void write_byte(longint unsigned address, byte unsigned value);
      longint unsigned index;
      logic [511:0] beat;
      index = address >> 6;
      beat = beats.exists(index) ? beats[index] : '0;
      beat[8 * (address % 64) +: 8] = value;
      beats[index] = beat;
    endfunction

    function byte unsigned read_byte(longint unsigned address);
      longint unsigned index;
      index = address >> 6;
      if (!beats.exists(index))
        return 8'h00;
      return beats[index][8 * (address % 64) +: 8];
    endfunction

    function logic [511:0] read_beat(longint unsigned address);
      longint unsigned index;
      index = address >> 6;
      return beats.exists(index) ? beats[index] : '0;
    endfunction

    // A block is bad when one of its beats answers with an error response
    function void mark_bad(longint unsigned block_address, int unsigned beat);
      error_beat[block_address >> 9] = beat;
    endfunction

    function bit is_bad(longint unsigned block_address);
      return error_beat.exists(block_address >> 9);
    endfunction

    function int beat_error(longint unsigned address);
      longint unsigned block;
      block = address >> 9;
      if (!error_beat.exists(block))
        return -1;
      return int'(error_beat[block]);
    endfunction
  endclass

  // One packet as the MAC must see it
  class packet_c;
    int unsigned index;
    longint unsigned header_offset;
    longint unsigned data_offset;
    int unsigned caplen;
    longint unsigned timestamp;
    bit bad;
    int unsigned abort_segment;
    int unsigned first_block;
    int unsigned last_block;
    byte unsigned data [];

    function int unsigned segments();
      return (caplen + SEGMENT_BYTES - 1) / SEGMENT_BYTES;
    endfunction

    function int unsigned segment_bytes(int unsigned segment);
      int unsigned left;
      left = caplen - segment * SEGMENT_BYTES;
      return left > SEGMENT_BYTES ? SEGMENT_BYTES : left;
    endfunction

    function logic [159:0] segment_data(int unsigned segment);
      logic [159:0] value;
      int unsigned count;
      value = '0;
      count = segment_bytes(segment);
      for (int j = 0; j < count; j++)
        value[8 * j +: 8] = data[segment * SEGMENT_BYTES + j];
      return value;
    endfunction

    function int unsigned segment_empty(int unsigned segment);
      return SEGMENT_BYTES - segment_bytes(segment);
    endfunction
  endclass

  // Everything the engine must do with one stream
  class prediction_c;
    longint unsigned block_address [$];
    longint unsigned stream_bytes;
    int unsigned extents_used;
    packet_c packets [$];
    int unsigned zero_count;
    int unsigned zero_before [$];
    int unsigned err_cause;
    bit done;
    int unsigned stop_block;
    longint unsigned stop_offset;

    function int unsigned blocks();
      return block_address.size();
    endfunction

    function int unsigned irq_bits();
      return done ? IRQ_DONE : IRQ_ERROR;
    endfunction
  endclass

  // Stream from the extents, as the issuer walks them
  function automatic prediction_c expand(logic [63:0] extents [$]);
    prediction_c result;
    result = new();
    result.stream_bytes = 0;
    result.extents_used = 0;
    foreach (extents[e]) begin
      longint unsigned base;
      int unsigned count;
      base = longint'(extents[e][30:0]);
      count = int'(extents[e][47:32]) + 1;
      result.extents_used++;
      for (int unsigned b = 0; b < count; b++)
        result.block_address.push_back(((base + b) << 9) & 64'hFF_FFFF_FFFF);
      if (extents[e][63]) begin
        result.stream_bytes = longint'(result.block_address.size() - 1) * BLOCK_BYTES
                              + longint'(extents[e][56:48]) + 1;
        break;
      end
    end
    return result;
  endfunction

  function automatic byte unsigned stream_byte(prediction_c result, staging_c memory,
                                               longint unsigned offset);
    return memory.read_byte(result.block_address[offset / BLOCK_BYTES] + offset % BLOCK_BYTES);
  endfunction

  function automatic bit range_bad(prediction_c result, staging_c memory,
                                   longint unsigned first, longint unsigned last);
    for (longint unsigned block = first / BLOCK_BYTES; block <= last / BLOCK_BYTES; block++)
      if (memory.is_bad(result.block_address[block]))
        return 1;
    return 0;
  endfunction

  // Walk the records with the header checks in the specified order
  function automatic prediction_c predict(logic [63:0] extents [$], staging_c memory,
                                          int unsigned max_caplen);
    prediction_c result;
    longint unsigned offset;
    int unsigned zeros;
    result = expand(extents);
    result.zero_count = 0;
    result.err_cause = 0;
    result.done = 0;
    offset = 0;
    zeros = 0;
    if (result.stream_bytes == 0) begin
      $display("BENCH FAIL model: stream without an EOS extent");
      return result;
    end

    forever begin
      longint unsigned timestamp;
      int unsigned caplen;
      int unsigned wirelen;
      packet_c packet;

      // End of stream
      if (offset == result.stream_bytes) begin
        result.done = 1;
        result.stop_offset = offset - 1;
        break;
      end

      // Header checks
      if (offset + HEADER_BYTES > result.stream_bytes) begin
        result.err_cause = CAUSE_TRUNCATED;
        result.stop_offset = result.stream_bytes - 1;
        break;
      end
      if (range_bad(result, memory, offset, offset + HEADER_BYTES - 1)) begin
        result.err_cause = CAUSE_RESPONSE;
        result.stop_offset = offset + HEADER_BYTES - 1;
        break;
      end
      timestamp = 0;
      caplen = 0;
      wirelen = 0;
      for (int j = 7; j >= 0; j--)
        timestamp = (timestamp << 8) | stream_byte(result, memory, offset + j);
      for (int j = 3; j >= 0; j--) begin
        caplen = (caplen << 8) | stream_byte(result, memory, offset + 8 + j);
        wirelen = (wirelen << 8) | stream_byte(result, memory, offset + 12 + j);
      end
      if (caplen == 0) begin
        if (result.zero_count < COUNT_MAX)
          result.zero_count++;
        if (zeros < COUNT_MAX)
          zeros++;
        offset += HEADER_BYTES;
        continue;
      end
      if (caplen > wirelen || caplen > max_caplen) begin
        result.err_cause = CAUSE_LENGTH;
        result.stop_offset = offset + HEADER_BYTES - 1;
        break;
      end
      if (offset + HEADER_BYTES + caplen > result.stream_bytes) begin
        result.err_cause = CAUSE_TRUNCATED;
        result.stop_offset = result.stream_bytes - 1;
        break;
      end

      // A packet whose first byte is in a bad block is not sent at all
      if (memory.is_bad(result.block_address[(offset + HEADER_BYTES) / BLOCK_BYTES])) begin
        result.err_cause = CAUSE_RESPONSE;
        result.stop_offset = offset + HEADER_BYTES;
        break;
      end

      // Packet
      packet = new();
      packet.index = result.packets.size();
      packet.header_offset = offset;
      packet.data_offset = offset + HEADER_BYTES;
      packet.caplen = caplen;
      packet.timestamp = timestamp;
      packet.first_block = int'(offset / BLOCK_BYTES);
      packet.last_block = int'((offset + HEADER_BYTES + caplen - 1) / BLOCK_BYTES);
      packet.bad = range_bad(result, memory, packet.data_offset, packet.data_offset + caplen - 1);
      packet.abort_segment = 0;
      if (packet.bad)
        for (longint unsigned block = packet.data_offset / BLOCK_BYTES + 1; ; block++)
          if (memory.is_bad(result.block_address[block])) begin
            packet.abort_segment = int'((block * BLOCK_BYTES - packet.data_offset) / SEGMENT_BYTES);
            break;
          end
      packet.data = new[caplen];
      for (int unsigned j = 0; j < caplen; j++)
        packet.data[j] = stream_byte(result, memory, packet.data_offset + j);
      result.packets.push_back(packet);
      result.zero_before.push_back(zeros);
      offset += HEADER_BYTES + caplen;
      if (packet.bad) begin
        result.err_cause = CAUSE_RESPONSE;
        result.stop_offset = offset - 1;
        break;
      end
    end
    result.stop_block = int'(result.stop_offset / BLOCK_BYTES);
    return result;
  endfunction

  // Release times, in replay cycles with 14 fraction bits
  class pacing_c;
    int unsigned sent;
    longint unsigned release_time;
    longint unsigned last_departure;
    longint unsigned last_timestamp;
    int unsigned late_count;
    bit last_late;

    function void start();
      sent = 0;
      late_count = 0;
      last_late = 0;
    endfunction

    // Release time of the next packet; the late flag belongs to the one before it
    function longint unsigned next_release(longint unsigned timestamp, int unsigned scale,
                                           int unsigned slack, output bit late);
      longint unsigned delta;
      longint unsigned base;
      late = 0;
      if (sent == 0)
        return 0;
      delta = timestamp > last_timestamp ? timestamp - last_timestamp : 0;
      if (delta > DELTA_MAX)
        delta = DELTA_MAX;
      late = last_departure > (release_time >> 14) + slack;
      base = late ? last_departure << 14 : release_time;
      return base + delta * scale;
    endfunction

    // Packet n left in cycle departure with release time release
    function void departed(longint unsigned departure, longint unsigned release_at,
                           longint unsigned timestamp, bit late, int unsigned slack);
      release_time = sent == 0 ? departure << 14 : release_at;
      if (late && late_count < COUNT_MAX)
        late_count++;
      last_departure = departure;
      last_timestamp = timestamp;
      last_late = departure > (release_time >> 14) + slack;
      sent++;
    endfunction
  endclass

endpackage
