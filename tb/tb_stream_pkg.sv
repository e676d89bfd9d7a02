// Capture streams for the bench, the timing of their reads and the departures seen
`timescale 1ns / 1ps

package tb_stream_pkg;
  import replay_model_pkg::*;

  class stream_c;
    byte unsigned bytes [$];
    longint unsigned length;
    logic [63:0] extents [$];
    longint unsigned block_address [$];
    int bad_beat [int];
    longint unsigned timestamp;
    random_c rng;

    function new(random_c source, longint unsigned first_timestamp = 1000);
      rng = source;
      timestamp = first_timestamp;
      length = 0;
    endfunction

    function void add_header(longint unsigned stamp, int unsigned caplen, int unsigned wirelen);
      for (int j = 0; j < 8; j++)
        bytes.push_back(stamp[8 * j +: 8]);
      for (int j = 0; j < 4; j++)
        bytes.push_back(caplen[8 * j +: 8]);
      for (int j = 0; j < 4; j++)
        bytes.push_back(wirelen[8 * j +: 8]);
    endfunction

    function void add_payload(int unsigned count);
      for (int unsigned j = 0; j < count; j++)
        bytes.push_back(8'(rng.next() >> 24));
    endfunction

    // One record whose timestamp is delta ns after the previous one
    function void add_record(int unsigned caplen, longint unsigned delta = 1,
                             int unsigned extra_wire = 0);
      timestamp += delta;
      add_header(timestamp, caplen, caplen + extra_wire);
      add_payload(caplen);
    endfunction

    function void add_record_at(longint unsigned stamp, int unsigned caplen,
                                int unsigned wirelen);
      add_header(stamp, caplen, wirelen);
      add_payload(caplen);
    endfunction

    // Bytes needed to put the next header at the given offset in its block
    function int unsigned caplen_to(int unsigned offset_in_block);
      int unsigned position;
      position = (bytes.size() + HEADER_BYTES) % BLOCK_BYTES;
      return (offset_in_block + BLOCK_BYTES - position) % BLOCK_BYTES + BLOCK_BYTES;
    endfunction

    // Stream ends here; the rest of the last block looks like more records
    function void close();
      length = bytes.size();
      while (bytes.size() % BLOCK_BYTES != 0) begin
        if (bytes.size() % BLOCK_BYTES <= BLOCK_BYTES - HEADER_BYTES && rng.chance(50))
          add_header(timestamp + 1, 40, 40);
        else
          bytes.push_back(8'(rng.next() >> 24));
      end
      while (bytes.size() > ((length + BLOCK_BYTES - 1) / BLOCK_BYTES) * BLOCK_BYTES)
        void'(bytes.pop_back());
    endfunction

    function int unsigned blocks();
      return (length + BLOCK_BYTES - 1) / BLOCK_BYTES;
    endfunction

    // Extents of random size at scattered addresses; wrap puts the first one across 2^40
    function void lay_out(int unsigned max_blocks, bit wrap = 0, bit reserved_bits = 0,
                          int unsigned extra_extents = 0);
      int unsigned first;
      int unsigned index;
      extents.delete();
      block_address.delete();
      first = 0;
      index = 0;
      while (first < blocks()) begin
        int unsigned count;
        longint unsigned base;
        bit eos;
        count = rng.range(1, max_blocks);
        if (first + count > blocks())
          count = blocks() - first;
        if (wrap && index == 0)
          base = 64'h7FFF_FFFF - longint'(count / 2);
        else
          base = (rng.next() & 64'h7FF8_0000) | longint'(index << 11) | longint'(rng.below(256));
        eos = first + count == blocks();
        for (int unsigned b = 0; b < count; b++)
          block_address.push_back(((base + b) & 64'h7FFF_FFFF) << 9);
        extents.push_back(extent_word(base, count,
                                      eos ? int'((length - 1) % BLOCK_BYTES) : rng.below(512), eos,
                                      reserved_bits ? 7'(rng.next()) : 7'd0));
        first += count;
        index++;
      end
      for (int unsigned e = 0; e < extra_extents; e++)
        extents.push_back(extent_word(64'h10_0000 + e * 16, 4, 0, rng.chance(50)));
    endfunction

    function void mark_bad(int block, int beat);
      bad_beat[block] = beat;
    endfunction

    function void load(staging_c memory);
      for (int unsigned i = 0; i < bytes.size(); i++)
        memory.write_byte(block_address[i / BLOCK_BYTES] + i % BLOCK_BYTES, bytes[i]);
      foreach (bad_beat[block])
        memory.mark_bad(block_address[block], bad_beat[block]);
    endfunction
  endclass

  // Beat timing of chosen blocks. Beat k of stream block b is not sent before
  // beat_delay[8 * b + k] cycles after the cycle in which the beat numbered beat_anchor[b]
  // (8 * block + beat) was taken. The AXI slave records when every beat of the stream was
  // taken, under the same numbering.
  int unsigned beat_delay [int];
  int unsigned beat_anchor [int];
  longint unsigned beat_taken_cycle [int];

  function automatic void clear_beat_timing();
    beat_delay.delete();
    beat_anchor.delete();
  endfunction

  // Packets as the MAC sink saw them, by packet index: the cycle of the first segment, the
  // release cycle it was held to (0 with pacing off), whether the departure was held to the
  // exact window, and the cycle of the last segment
  longint unsigned departure_cycle [$];
  longint unsigned departure_release [$];
  bit departure_judged [$];
  longint unsigned packet_end_cycle [$];

endpackage
