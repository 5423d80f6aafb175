`timescale 1ns / 1ps

// Index and field arguments are full integers of which only the low bits are read.
/* verilator lint_off UNUSEDSIGNAL */

package afq_tb_scoreboard;

  import afq_tb_pkg::*;

  typedef struct {
    flit_t flit;
    int lane;
    longint accept_edge;
    bit seen;                          // first transmission observed on a link
    int link;
    session_t session;                 // the block's session at the first transmission
    int entry;                         // tag entry of a write, once seen
  } lane_item_t;

  // LANE SIDE
  lane_item_t pending[int unsigned];
  bit rogue_ids[int unsigned];
  bit old_session_ids[int unsigned];   // lane flits lost with the session that carried them
  int lost_at_restart;
  int dead_session[4] = '{-1, -1, -1, -1};  // block session whose far end has restarted on its own
  int delivered[4];                    // per kind
  int lost_at_reset;
  int discarded;                       // atomics the block dropped at a queue head
  int unsigned link_order[4][$];       // lane flits per link in order of first transmission
  longint sent_edge[int unsigned];     // edge and link of the first transmission of a lane flit
  int sent_link[int unsigned];

  // write tag bookkeeping: per peer and entry, writes outstanding and the latest ack edge
  int tag_unacked[int];
  longint tag_last_ack[int];
  int entry_peers[128][$];
  int peer_entries[1024][$];
  int unsigned write_entry[int unsigned];
  int unsigned write_peer[int unsigned];

  // FAR-END SIDE, IN FIRST-TRANSMISSION ORDER PER LINK
  int unsigned far_expected[4][$];
  int unsigned far_old[4][$];          // sent before the far end restarted, may still arrive in order
  bit far_dead[int unsigned];          // may no longer arrive
  flit_t far_flits[int unsigned];
  int far_lost;
  int far_delivered;

  bit soft_order;                      // tag and release-order failures are reported and the test goes on

  function automatic void order_failure(string message);
    if (soft_order) fault(message);
    else fail(message);
  endfunction

  function automatic int tag_key(int peer, int entry);
    return peer * 128 + entry;
  endfunction

  function automatic void lane_accept(int lane, flit_t flit, longint edge_number);
    lane_item_t item;
    int unsigned id;
    id = id_of(flit);
    if (pending.exists(id)) fail($sformatf("lane %0d reused flit id %08h", lane, id));
    item.flit = flit;
    item.lane = lane;
    item.accept_edge = edge_number;
    item.seen = 1'b0;
    item.link = -1;
    item.session = '0;
    item.entry = -1;
    pending[id] = item;
    case (kind_of(flit))
      WRITE: begin
        afq_ref_model::write_accepted(id, peer_of(flit), edge_number, lane);
        if (trace) $display("%0d: write %08h to peer %0d accepted on lane %0d", edge_number, id, peer_of(flit), lane);
      end
      ATOMIC: begin
        afq_ref_model::atomic_accepted(id, peer_of(flit), edge_number, lane);
        if (trace) $display("%0d: atomic %08h to peer %0d accepted on lane %0d", edge_number, id, peer_of(flit), lane);
      end
      default: ;
    endcase
  endfunction

  function automatic void rogue(flit_t flit);
    rogue_ids[id_of(flit)] = 1'b1;
  endfunction

  function automatic void remember(ref int list[$], input int value);
    foreach (list[i]) if (list[i] == value) return;
    list.push_back(value);
  endfunction

  // one write seen with its tag: check it against every write that was outstanding with it
  function automatic void check_write_tag(int unsigned id, int entry, int peer, longint accept_edge);
    int key;
    for (int i = 0; i < entry_peers[entry].size(); i++) begin
      int other;
      other = entry_peers[entry][i];
      if (other == peer) continue;
      key = tag_key(other, entry);
      if (tag_unacked[key] > 0 || accept_edge <= tag_last_ack[key])
        order_failure($sformatf("write %08h to peer %0d tagged entry %0d, which peer %0d still holds",
                                id, peer, entry, other));
    end
    for (int i = 0; i < peer_entries[peer].size(); i++) begin
      int other;
      other = peer_entries[peer][i];
      if (other == entry) continue;
      key = tag_key(peer, other);
      if (tag_unacked[key] > 0 || accept_edge <= tag_last_ack[key])
        order_failure($sformatf("write %08h to peer %0d tagged entry %0d while its outstanding writes hold entry %0d",
                                id, peer, entry, other));
    end
    key = tag_key(peer, entry);
    if (!tag_unacked.exists(key)) begin
      tag_unacked[key] = 0;
      tag_last_ack[key] = -1;
    end
    tag_unacked[key]++;
    remember(entry_peers[entry], peer);
    remember(peer_entries[peer], entry);
    write_entry[id] = entry;
    write_peer[id] = peer;
  endfunction

  // first sight of a flit at a transmit port of the block
  function automatic void link_seen(int link, flit_t flit, longint edge_number, session_t session);
    int unsigned id;
    string problem;
    id = id_of(flit);
    if (rogue_ids.exists(id)) fail($sformatf("flit %08h presented without ready left on link %0d", id, link));
    if (!pending.exists(id)) return;
    if (pending[id].seen) return;
    pending[id].seen = 1'b1;
    pending[id].link = link;
    sent_edge[id] = edge_number;
    sent_link[id] = link;
    pending[id].session = session;
    if (dead_session[link] >= 0 && int'(session) != dead_session[link]) dead_session[link] = -1;
    if (dead_session[link] < 0) link_order[link].push_back(id);
    case (kind_of(flit))
      ATOMIC: begin
        if (trace) $display("%0d: atomic %08h to peer %0d first sent on link %0d", edge_number, id, peer_of(flit), link);
        if (flit !== pending[id].flit)
          fail($sformatf("link %0d sent %032h for atomic %032h", link, flit, pending[id].flit));
        problem = afq_ref_model::atomic_released(id, link, edge_number);
        if (problem != "") order_failure(problem);
        collect_discards();
      end
      WRITE: begin
        if (flit[21] !== afq_ref_model::write_epoch(id))
          fail($sformatf("write %08h carries epoch %0b, expected %0b", id, flit[21],
                         afq_ref_model::write_epoch(id)));
        pending[id].entry = int'(flit[20:14]);
        check_write_tag(id, int'(flit[20:14]), peer_of(flit), pending[id].accept_edge);
      end
      default: ;
    endcase

    // sent after the far end restarted and before the link saw it, so never taken
    if (dead_session[link] >= 0) begin
      if (!block_in_reset) $display("lane flit %08h lost when link %0d restarted", id, link);
      old_session_ids[id] = 1'b1;
      pending.delete(id);
      lost_at_restart++;
    end
  endfunction

  // a flit taken in order by the far end of a link
  function automatic void link_delivered(int link, flit_t flit, longint edge_number, session_t session);
    int unsigned id;
    flit_t expected;
    flit_t mask;
    id = id_of(flit);
    if (rogue_ids.exists(id)) fail($sformatf("flit %08h presented without ready was delivered", id));
    if (old_session_ids.exists(id))
      fail($sformatf("far end %0d took flit %08h of an old session in block session %0d", link, id, session));
    if (!pending.exists(id))
      fail($sformatf("link %0d delivered flit %08h (%032h) that no lane has outstanding", link, id, flit));
    if (!pending[id].seen) link_seen(link, flit, edge_number, session);
    if (link_order[link].size() == 0 || link_order[link][0] != id)
      fail($sformatf("far end %0d took flit %08h out of the order in which link %0d first sent its flits", link, id,
                     link));
    void'(link_order[link].pop_front());
    if (pending[id].session != session)
      fail($sformatf("far end %0d took flit %08h first sent in block session %0d in session %0d", link, id,
                     pending[id].session, session));
    expected = pending[id].flit;
    mask = '1;
    if (kind_of(expected) == WRITE) mask[21:14] = '0;
    if ((flit & mask) !== (expected & mask))
      fail($sformatf("link %0d delivered %032h for lane flit %032h", link, flit, expected));
    delivered[kind_of(expected)]++;
    pending.delete(id);
  endfunction

  // the far end first sent the acknowledgment of a write, captured by the block at ack_edge
  function automatic void write_acked(int unsigned id, longint ack_edge);
    int key;
    if (trace) $display("%0d: write %08h acknowledged", ack_edge, id);
    if (write_entry.exists(id)) begin
      key = tag_key(write_peer[id], write_entry[id]);
      tag_unacked[key]--;
      if (ack_edge > tag_last_ack[key]) tag_last_ack[key] = ack_edge;
      write_entry.delete(id);
      write_peer.delete(id);
    end
    afq_ref_model::ack_arrived(id, ack_edge);
  endfunction

  // The peer's expired entry has been freed, so its lost writes no longer hold their entry.
  function automatic void writes_written_off(int peer, longint edge_number);
    int unsigned ids[$];
    int key;
    foreach (write_entry[id]) begin
      if (write_peer[id] == peer && afq_ref_model::writes.exists(id) && afq_ref_model::writes[id].lost) ids.push_back(id);
    end
    foreach (ids[i]) begin
      key = tag_key(peer, int'(write_entry[ids[i]]));
      tag_unacked[key]--;
      if (edge_number > tag_last_ack[key]) tag_last_ack[key] = edge_number;
      write_entry.delete(ids[i]);
      write_peer.delete(ids[i]);
    end
    afq_ref_model::writes_written_off(peer);
  endfunction

  // atomics the model has written off as dropped at their queue head never leave
  function automatic void collect_discards();
    int unsigned id;
    while (afq_ref_model::discarded_ids.size() > 0) begin
      id = afq_ref_model::discarded_ids.pop_front();
      if (trace) $display("atomic %08h discarded", id);
      if (pending.exists(id) && pending[id].seen)
        fail($sformatf("atomic %08h was sent on link %0d and also discarded", id, pending[id].link));
      pending.delete(id);
      discarded++;
    end
  endfunction

  // what the core held is gone; returns how many lane flits were lost
  function automatic int core_reset_done();
    int count;
    count = pending.num();
    lost_at_reset += count;
    foreach (pending[id]) old_session_ids[id] = 1'b1;
    pending.delete();
    for (int link = 0; link < 4; link++) begin
      for (int i = 0; i < far_old[link].size(); i++) far_dead[far_old[link][i]] = 1'b1;
      for (int i = 0; i < far_expected[link].size(); i++) far_dead[far_expected[link][i]] = 1'b1;
      far_lost += far_expected[link].size();
      far_old[link].delete();
      far_expected[link].delete();
      link_order[link].delete();
      dead_session[link] = -1;
    end
    tag_unacked.delete();
    tag_last_ack.delete();
    write_entry.delete();
    write_peer.delete();
    for (int e = 0; e < 128; e++) entry_peers[e].delete();
    for (int p = 0; p < 1024; p++) peer_entries[p].delete();
    return count;
  endfunction

  function automatic int atomics_unseen();
    int count;
    count = 0;
    foreach (pending[id]) if (kind_of(pending[id].flit) == ATOMIC && !pending[id].seen) count++;
    return count;
  endfunction

  // the far end restarts on its own while the link is UP in this session
  function automatic void far_reset_alone(int link, session_t session);
    dead_session[link] = int'(session);
  endfunction

  // FAR-END FLITS TOWARDS fab_rx
  function automatic void far_sent(int link, flit_t flit);
    far_expected[link].push_back(id_of(flit));
    far_flits[id_of(flit)] = flit;
  endfunction

  // Flits in flight when the far end restarts may still be taken by the block in the old session,
  // in order and before any flit of the new one. Lane flits sent on the link and not taken are lost.
  function automatic void far_restart(int link);
    int unsigned lost[$];
    for (int i = 0; i < far_old[link].size(); i++) far_dead[far_old[link][i]] = 1'b1;
    far_old[link] = far_expected[link];
    far_lost += far_expected[link].size();
    far_expected[link].delete();
    foreach (pending[id]) if (pending[id].seen && pending[id].link == link) lost.push_back(id);
    link_order[link].delete();
    foreach (lost[i]) begin
      if (!block_in_reset) $display("lane flit %08h lost when link %0d restarted", lost[i], link);
      old_session_ids[lost[i]] = 1'b1;
      pending.delete(lost[i]);
      lost_at_restart++;
    end
  endfunction

  function automatic void fab_rx_delivered(int link, flit_t flit);
    int unsigned id;
    id = id_of(flit);
    if (far_dead.exists(id))
      fail($sformatf("fab_rx%0d gave flit %08h of an old session of far end %0d after the new one began", link, id,
                     link));
    if (far_old[link].size() > 0 && far_old[link][0] == id) begin
      if (far_flits[id] !== flit) fail($sformatf("fab_rx%0d gave %032h for sent %032h", link, flit, far_flits[id]));
      void'(far_old[link].pop_front());
      far_flits.delete(id);
      far_lost--;
      far_delivered++;
      return;
    end
    for (int i = 0; i < far_old[link].size(); i++) begin
      if (far_old[link][i] == id) fail($sformatf("fab_rx%0d gave flit %08h of the old session out of order", link, id));
      far_dead[far_old[link][i]] = 1'b1;
    end
    far_old[link].delete();
    if (far_expected[link].size() == 0)
      fail($sformatf("fab_rx%0d gave %032h with nothing expected", link, flit));
    if (far_expected[link][0] != id)
      fail($sformatf("fab_rx%0d gave flit %08h, expected %08h next", link, id, far_expected[link][0]));
    if (far_flits[id] !== flit)
      fail($sformatf("fab_rx%0d gave %032h for sent %032h", link, flit, far_flits[id]));
    void'(far_expected[link].pop_front());
    far_flits.delete(id);
    far_delivered++;
  endfunction

  function automatic int outstanding();
    int count;
    count = pending.num();
    for (int link = 0; link < 4; link++) count += far_expected[link].size();
    return count;
  endfunction

  function automatic void check_drained(string where);
    int unsigned first;
    int count;
    count = 0;
    foreach (pending[id]) begin
      if (count == 0) first = id;
      if (count < 12)
        $display("%s: lane flit %08h (kind %0d, peer %0d, lane %0d, edge %0d%s) never left", where, id,
                 kind_of(pending[id].flit), peer_of(pending[id].flit), pending[id].lane, pending[id].accept_edge,
                 pending[id].seen ? $sformatf(", sent on link %0d", pending[id].link) : "");
      count++;
    end
    if (count > 0)
      fail($sformatf("%s: lane flit %08h (kind %0d, peer %0d, lane %0d, edge %0d) and %0d more never left",
                     where, first, kind_of(pending[first].flit), peer_of(pending[first].flit), pending[first].lane,
                     pending[first].accept_edge, count - 1));
    for (int link = 0; link < 4; link++) begin
      if (far_expected[link].size() != 0)
        fail($sformatf("%s: %0d flits from far end %0d never reached fab_rx%0d", where,
                       far_expected[link].size(), link, link));
    end
  endfunction

endpackage
