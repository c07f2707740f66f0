// =============================================================================
// etdc_queue_watch.sv    Queue bank write pattern check
// =============================================================================

`timescale 1ns/1ps

// A word whose half a is written alone beside other words of the same cycle
// holds the trailing odd event of a frame's last window. The write pointer is
// then rounded up, so half b of that word must stay unwritten. Outside a last
// window the trailing event is staged and written with the next event as one
// word, so a half b that follows within a few cycles shows a lost staging.
package etdc_queue_watch;

  localparam int PARTITIONS = 4;
  localparam int BANKS      = 4;
  localparam int WATCH      = 8;

  bit checking = 1'b1;

  // Writes of the current cycle
  realtime cycle_time  [PARTITIONS];
  int      cycle_words [PARTITIONS];
  bit      alone_a     [PARTITIONS][BANKS];
  int      alone_addr  [PARTITIONS][BANKS];
  longint  alone_cycle [PARTITIONS][BANKS];

  // Half a written beside other words
  bit      watched       [PARTITIONS][BANKS];
  int      watched_addr  [PARTITIONS][BANKS];
  longint  watched_cycle [PARTITIONS][BANKS];

  function automatic void close_cycle(int partition);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (alone_a[partition][bank] && cycle_words[partition] > 1) begin
        watched[partition][bank]      = 1'b1;
        watched_addr[partition][bank] = alone_addr[partition][bank];
        watched_cycle[partition][bank] = alone_cycle[partition][bank];
      end
      alone_a[partition][bank] = 1'b0;
    end
    cycle_words[partition] = 0;
  endfunction

  function automatic void note_write(int macro, int address, bit half_a, bit half_b, longint cycle,
                                     realtime now);
    int partition;
    int bank;

    if (!checking || macro < 0 || macro >= PARTITIONS * BANKS)
      return;
    partition = macro / BANKS;
    bank      = macro % BANKS;

    if (cycle_words[partition] == 0 || now != cycle_time[partition]) begin
      close_cycle(partition);
      cycle_time[partition] = now;
    end
    cycle_words[partition]++;

    if (half_b && watched[partition][bank] && watched_addr[partition][bank] == address
        && cycle - watched_cycle[partition][bank] <= WATCH) begin
      $error("queue bank %0d of partition %0d: half b of address %0d written %0d cycles after its half a went alone beside other words",
             bank, partition, address, cycle - watched_cycle[partition][bank]);
    end
    if (watched[partition][bank] && cycle - watched_cycle[partition][bank] > WATCH)
      watched[partition][bank] = 1'b0;

    if (half_a && !half_b) begin
      alone_a[partition][bank]    = 1'b1;
      alone_addr[partition][bank] = address;
      alone_cycle[partition][bank] = cycle;
    end
  endfunction

endpackage
