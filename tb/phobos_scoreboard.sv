// Expected packets per direction, compared in order as they are delivered
`timescale 1ns/1ps
package phobos_scoreboard;
  import phobos_tb_pkg::*;

  packet_t expected[2][$];
  bit      lossy[2][$];
  int      pushed[2] = '{0, 0};
  int      delivered[2] = '{0, 0};
  int      lost[2] = '{0, 0};
  int      delivered_flits[2] = '{0, 0};

  function automatic string dir_name(int dir);
    return dir == DIR_RX ? "partner->tl_rx" : "tl_tx->partner";
  endfunction

  function automatic void expect_packet(int dir, packet_t p);
    expected[dir].push_back(p);
    lossy[dir].push_back(1'b0);
    pushed[dir]++;
  endfunction

  // packets queued before a link clear may be discarded by either end
  function automatic void mark_lossy();
    for (int dir = 0; dir < 2; dir++)
      foreach (lossy[dir][i]) lossy[dir][i] = 1'b1;
  endfunction

  function automatic int outstanding(int dir);
    int count;
    count = 0;
    foreach (lossy[dir][i]) if (!lossy[dir][i]) count++;
    return count;
  endfunction

  function automatic int queued(int dir);
    return expected[dir].size();
  endfunction

  function automatic logic [31:0] front_id(int dir);
    if (expected[dir].size() == 0) return 32'hFFFF_FFFF;
    return expected[dir][0].id;
  endfunction

  function automatic bit front_is(int dir, logic [31:0] id);
    return expected[dir].size() != 0 && expected[dir][0].id == id;
  endfunction

  // content check: whole packet, tail fields as stamped (RRP and CRC may differ by copy)
  function automatic string compare(int dir, packet_t want, packet_t got);
    int last;
    if (got.len != want.len) return $sformatf("length %0d, expected %0d", got.len, want.len);
    last = int'(want.len) - 1;
    for (int i = 0; i < last; i++)
      if (got.flits[i] !== want.flits[i]) return $sformatf("flit %0d differs", i);
    if (got.flits[last][63:0] !== want.flits[last][63:0]) return "last flit bits 63:0 differ";
    if (dir == DIR_RX && got.flits[last][95:74] !== want.flits[last][95:74])
      return "tail SEQ/FRP/RTC differ from first sending";
    if (got.flits[last][95:92] != 0) return "reserved tail bits set";
    if (!crc_good(got)) return "CRC of delivered packet wrong";
    return "";
  endfunction

  function automatic void deliver(int dir, packet_t got);
    string diff;
    while (expected[dir].size() != 0 && expected[dir][0].id != got.id && lossy[dir][0]) begin
      void'(expected[dir].pop_front());
      void'(lossy[dir].pop_front());
      lost[dir]++;
    end
    if (expected[dir].size() == 0)
      fail($sformatf("%s: packet id %0h delivered but none expected (duplicate or invented)", dir_name(dir), got.id));
    else if (expected[dir][0].id != got.id)
      fail($sformatf("%s: packet id %0h delivered, expected id %0h (order, loss or duplicate)",
                     dir_name(dir), got.id, expected[dir][0].id));
    else begin
      diff = compare(dir, expected[dir][0], got);
      if (diff != "") fail($sformatf("%s: packet id %0h content: %s", dir_name(dir), got.id, diff));
      void'(expected[dir].pop_front());
      void'(lossy[dir].pop_front());
      delivered[dir]++;
      delivered_flits[dir] += int'(got.len);
    end
  endfunction

  // a clear discards what the transaction layer has not taken, so none of these may be delivered later
  function automatic void discard_lossy(int dir);
    while (expected[dir].size() != 0 && lossy[dir][0]) begin
      void'(expected[dir].pop_front());
      void'(lossy[dir].pop_front());
      lost[dir]++;
    end
  endfunction

  // after a clear the lossy packets that were never delivered are dropped
  function automatic void drop_lossy();
    for (int dir = 0; dir < 2; dir++)
      while (expected[dir].size() != 0 && lossy[dir][0]) begin
        void'(expected[dir].pop_front());
        void'(lossy[dir].pop_front());
        lost[dir]++;
      end
  endfunction

endpackage
