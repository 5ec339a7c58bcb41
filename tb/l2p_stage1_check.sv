// Stage-1 order and late-completion checks, bound into the engine by make stage1-order
module l2p_stage1_check (
  input logic       clk,
  input logic       unit_reset,
  input logic       running,
  input logic       draining,
  input logic       op_valid,
  input logic       op_ready,
  input logic [95:0] op_data,
  input logic       fbe_cpl_valid,
  input logic       fbe_cpl_ready,
  input logic       issue_commit,
  input logic       issue_install,
  input logic       issue_replay,
  input logic       issue_new,
  input logic       new_allowed,
  input logic       new_clear,
  input logic       commit_issuable,
  input logic       install_allowed,
  input logic       replay_valid,
  input logic       replay_allowed,
  input logic       replay_clear,
  input logic [3:0] reserved,
  input logic       completion_late,
  input logic [1:0] buffer_count0,
  input logic [1:0] buffer_count1,
  input logic [1:0] buffer_count2,
  input logic [1:0] buffer_count3,
  input logic [3:0] s2_buffer_use,
  input logic [3:0] s3_buffer_use,
  input logic [3:0] s4_buffer_use,
  input logic [3:0] buffer_full,
  input logic       map_ok,
  input logic [8:0] map_claims,
  input logic [8:0] owed,
  input logic       commit_valid,
  input logic [29:0] commit_iu,
  input logic [1:0] replay_kind,
  input logic [29:0] replay_iu,
  input logic       port_first
);
  import l2p_model_pkg::bench_fail;

  longint cycle = 0;
  longint failures = 0;
  longint late_cycles = 0;
  longint late_stalls = 0;
  longint port_passed = 0;
  longint skid_first = 0;

  // Operations in the intake, counted from the port and the stage-1 issues.
  // The one taken in the last cycle sits in the port register, and the rest
  // are in the skid buffer.
  int  intake_ops = 0;
  bit  port_held = 0;
  int  skid_ops;
  bit  slot_near;
  bit  head_ready;
  bit  other_issue;

  // Operations in the intake in acceptance order, as kind (1 lookup, 2 WRITE,
  // 3 UPDATE, 0 invalid) and bank, for the room rule. A WRITE or UPDATE taken
  // at a bank load of three or more closes the port until the intake has
  // issued all that it holds, and one taken at a load of two is marked to go
  // first.
  typedef struct packed { logic [1:0] kind; logic [1:0] bank; } intake_op_t;
  intake_op_t intake[$];
  bit  room_hold = 0;
  logic [1:0] buffer_count [4];
  bit  marked = 0;
  bit  transfer_write;
  bit  transfer_update;
  int  load;
  int  places;
  logic [1:0] bank;
  logic [1:0] head_bank;
  logic [1:0] head_kind;
  longint room_closes = 0;
  longint room_marks = 0;
  longint room_waits = 0;
  longint room_replays = 0;
  longint marked_beside = 0;
  bit  commit_bank;
  bit  replay_bank;

  function automatic logic [1:0] op_kind(logic [95:0] data);
    case (data[95:92])
      4'h1: return 2'd1;
      4'h2: return (data[77:62] != 16'd0) ? 2'd2 : 2'd0;
      4'h3: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  // Completions by the cycle of their handshake, oldest first. Each commit in
  // stage 1 is the oldest one, since commits leave in acceptance order.
  longint completions[$];
  bit     late;
  bit     late_before = 0;

  function void report(string message);
    failures++;
    if (failures <= 10) $display("stage-1 check, cycle %0d: %s", cycle, message);
    bench_fail($sformatf("stage-1 check: %s", message));
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Stage-1 choice in the order of priority: the skid head, the port
    // register's operation when a reserved slot comes in one of the next two
    // cycles, a commit, a fill install, a replay, the port register's operation
    skid_ops = intake_ops - (port_held ? 1 : 0);
    slot_near = reserved[2] | reserved[1];
    // A commit's bank steal holds back only the port register's operation at
    // the lowest priority, so the operations that go first need new_allowed
    // alone.
    head_ready = new_allowed;
    other_issue = issue_commit | issue_install | issue_replay;
    if (running && !draining && !unit_reset) begin
      if (skid_ops > 0 && head_ready && !issue_new)
        report($sformatf("the skid head could issue, and stage 1 took %s", issue_commit ? "a commit" : issue_install ? "an install" : issue_replay ? "a replay" : "nothing"));
      if (skid_ops == 0 && port_held && head_ready && slot_near && !issue_new)
        report($sformatf("a reserved slot is near and the port register's operation could issue, and stage 1 took %s",
                         issue_commit ? "a commit" : issue_install ? "an install" : issue_replay ? "a replay" : "nothing"));
      if (skid_ops == 0 && port_held && head_ready && marked && !slot_near && !issue_new)
        report($sformatf("the port register's WRITE or UPDATE was taken at a load of two and could issue, and stage 1 took %s",
                         issue_commit ? "a commit" : issue_install ? "an install" : issue_replay ? "a replay" : "nothing"));
      if (issue_new && skid_ops == 0 && !slot_near && !(marked && port_held)) begin
        if (commit_issuable) report("the port register's operation went ahead of a commit");
        if (install_allowed) report("the port register's operation went ahead of a fill install");
        if (replay_valid && replay_allowed && replay_clear) report("the port register's operation went ahead of a replay");
      end
      if (issue_install && commit_issuable) report("a fill install went ahead of a commit");
      if (issue_replay && (commit_issuable || install_allowed)) report("a replay went ahead of a commit or a fill install");
      if (issue_new && skid_ops == 0 && port_held && (slot_near || marked) && other_issue == 0 && (commit_issuable || install_allowed))
        port_passed++;
      if (issue_new && skid_ops > 0 && commit_issuable) skid_first++;
      if (skid_ops == 0 && port_held && marked && !slot_near && (commit_issuable || install_allowed || replay_valid))
        marked_beside++;
    end

    // Commits in stage 1, then the age of the oldest completion still short
    // of it. A completion handshaken in cycle h sits in the port register in
    // cycle h + 1, and is four or more cycles old in cycle t when t - (h + 1)
    // is at least 4.
    if (issue_commit) begin
      if (completions.size() == 0) report("a commit reached stage 1 with no completion waiting");
      else void'(completions.pop_front());
    end
    late = completions.size() != 0 && cycle - (completions[0] + 1) >= 4;
    if (!unit_reset) begin
      if (late != completion_late)
        report($sformatf("completion_late is %0d where the oldest waiting completion, taken at cycle %0d, makes it %0d",
                         completion_late, completions.size() != 0 ? completions[0] : -1, late));
      if (late_before && op_ready)
        report("op_ready is high in the cycle after a cycle that ended with a completion four or more cycles old short of stage 1");
      if (late_before && op_valid && op_ready) report("an operation was accepted behind a late completion");
    end
    if (late) late_cycles++;
    if (late_before && op_valid) late_stalls++;
    late_before = late & ~unit_reset;
    if (fbe_cpl_valid && fbe_cpl_ready) completions.push_back(cycle);

    // Room rule. The head of the intake may wait for bank or journal room
    // only with nothing behind it.
    if (!unit_reset) begin
      if (room_hold && op_ready)
        report("op_ready is high while a WRITE or UPDATE taken at a load of three, or an UPDATE taken with the journal near full, may still wait in the intake");
      if (marked != port_first)
        report($sformatf("port_first is %0d where the load of the WRITE or UPDATE taken in the last cycle makes it %0d", port_first, marked));
    end
    if (running && !draining && !unit_reset && intake.size() != 0) begin
      head_kind = intake[0].kind;
      head_bank = intake[0].bank;
      if ((head_kind == 2'd2 || head_kind == 2'd3) && (buffer_full[head_bank] || (head_kind == 2'd3 && !map_ok))) begin
        room_waits++;
        if (intake.size() > 1 && head_kind == 2'd2)
          report($sformatf("%0d operations wait in the intake behind a WRITE that waits for bank buffer room", intake.size() - 1));
        if (intake.size() > 1 && head_kind == 2'd3)
          report($sformatf("%0d operations wait in the intake behind an UPDATE that waits for %s room", intake.size() - 1,
                           buffer_full[head_bank] ? "bank buffer" : "journal"));
      end
    end

    // Load of a WRITE or UPDATE taken in this cycle, from the intake as it
    // stands before the transfer
    bank = op_data[33:32];
    transfer_update = op_valid && op_ready && op_data[95:92] == 4'h3;
    transfer_write = (op_valid && op_ready && op_data[95:92] == 4'h2) || transfer_update;
    buffer_count = '{buffer_count0, buffer_count1, buffer_count2, buffer_count3};
    places = int'(buffer_count[bank]) + int'(s2_buffer_use[bank]) + int'(s3_buffer_use[bank]) + int'(s4_buffer_use[bank]);
    load = places;
    foreach (intake[i])
      if ((intake[i].kind == 2'd2 || intake[i].kind == 2'd3) && intake[i].bank == bank) begin
        load++;
        break;
      end
    commit_bank = commit_valid && commit_iu[1:0] == bank;
    replay_bank = replay_valid && (replay_kind == 2'd1 || replay_kind == 2'd2) && replay_iu[1:0] == bank;
    if (commit_bank || replay_bank)
      load++;
    if (transfer_write && replay_bank && !commit_bank && load >= 2) room_replays++;
    room_hold = (transfer_write && load >= 3) || (transfer_update && map_claims + owed > 9'd122) ||
                (room_hold && intake.size() - (issue_new ? 1 : 0) != 0);
    marked = transfer_write && load == 2;
    if (transfer_write && load >= 3) room_closes++;
    if (marked) room_marks++;

    // Intake count for the next cycle
    if (unit_reset || draining) begin
      intake_ops = 0;
      port_held = 0;
      intake.delete();
      room_hold = 0;
      marked = 0;
    end else begin
      intake_ops = intake_ops - (issue_new ? 1 : 0) + ((op_valid && op_ready) ? 1 : 0);
      port_held = op_valid && op_ready;
      if (issue_new && intake.size() != 0) void'(intake.pop_front());
      if (op_valid && op_ready) intake.push_back('{kind: op_kind(op_data), bank: op_data[33:32]});
    end
    if (unit_reset) begin
      completions.delete();
      late_before = 0;
    end
  end

  final begin
    $display("stage-1 check: %0d cycles, %0d with a late completion, %0d with an operation held at the port behind one, %0d port operations first before a reserved slot or when marked, %0d skid operations ahead of a commit, %0d failures",
             cycle, late_cycles, late_stalls, port_passed, skid_first, failures);
    $display("stage-1 check, room: %0d writes taken at a load of three or more, %0d marked at a load of two, %0d cycles with the intake head waiting for room",
             room_closes, room_marks, room_waits);
    $display("stage-1 check, room: %0d loads of two or more that a write replay of the bank completes, %0d marked writes offered stage 1 beside a commit, install or replay",
             room_replays, marked_beside);
  end

endmodule

bind l2p l2p_stage1_check u_stage1_check (
  .clk             (clk),
  .unit_reset      (unit_reset),
  .running         (running),
  .draining        (draining),
  .op_valid        (op_valid),
  .op_ready        (op_ready),
  .fbe_cpl_valid   (fbe_cpl_valid),
  .fbe_cpl_ready   (fbe_cpl_ready),
  .issue_commit    (u_pipe.issue_commit),
  .issue_install   (u_pipe.issue_install),
  .issue_replay    (u_pipe.issue_replay),
  .issue_new       (u_pipe.issue_new),
  .new_allowed     (u_pipe.new_allowed),
  .new_clear       (u_pipe.new_clear),
  .commit_issuable (u_pipe.commit_issuable),
  .install_allowed (u_pipe.install_allowed),
  .replay_valid    (u_pipe.replay_valid),
  .replay_allowed  (u_pipe.replay_allowed),
  .replay_clear    (u_pipe.replay_clear),
  .reserved        (u_pipe.reserved),
  .completion_late (u_commit.completion_late),
  .op_data         (op_data),
  .buffer_count0   (u_pipe.buffer_count0),
  .buffer_count1   (u_pipe.buffer_count1),
  .buffer_count2   (u_pipe.buffer_count2),
  .buffer_count3   (u_pipe.buffer_count3),
  .s2_buffer_use   (u_pipe.s2_buffer_use),
  .s3_buffer_use   (u_pipe.s3_buffer_use),
  .s4_buffer_use   (u_pipe.s4_buffer_use),
  .buffer_full     (u_pipe.buffer_full),
  .map_ok          (u_pipe.map_ok),
  .map_claims      (u_pipe.map_claims),
  .owed            (u_pipe.owed),
  .commit_valid    (u_pipe.commit_valid),
  .commit_iu       (u_pipe.commit_iu),
  .replay_kind     (u_pipe.replay_kind),
  .replay_iu       (u_pipe.replay_iu),
  .port_first      (u_intake.port_first)
);
