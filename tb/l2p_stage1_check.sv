// Stage-1 order and late-completion checks, bound into the engine by make stage1-order
module l2p_stage1_check (
  input logic       clk,
  input logic       unit_reset,
  input logic       running,
  input logic       draining,
  input logic       op_valid,
  input logic       op_ready,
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
  input logic       completion_late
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
    head_ready = new_allowed & new_clear;
    other_issue = issue_commit | issue_install | issue_replay;
    if (running && !draining && !unit_reset) begin
      if (skid_ops > 0 && head_ready && !issue_new)
        report($sformatf("the skid head could issue, and stage 1 took %s", issue_commit ? "a commit" : issue_install ? "an install" : issue_replay ? "a replay" : "nothing"));
      if (skid_ops == 0 && port_held && head_ready && slot_near && !issue_new)
        report($sformatf("a reserved slot is near and the port register's operation could issue, and stage 1 took %s",
                         issue_commit ? "a commit" : issue_install ? "an install" : issue_replay ? "a replay" : "nothing"));
      if (issue_new && skid_ops == 0 && !slot_near) begin
        if (commit_issuable) report("the port register's operation went ahead of a commit");
        if (install_allowed) report("the port register's operation went ahead of a fill install");
        if (replay_valid && replay_allowed && replay_clear) report("the port register's operation went ahead of a replay");
      end
      if (issue_install && commit_issuable) report("a fill install went ahead of a commit");
      if (issue_replay && (commit_issuable || install_allowed)) report("a replay went ahead of a commit or a fill install");
      if (issue_new && skid_ops == 0 && port_held && slot_near && other_issue == 0 && (commit_issuable || install_allowed))
        port_passed++;
      if (issue_new && skid_ops > 0 && commit_issuable) skid_first++;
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

    // Intake count for the next cycle
    if (unit_reset || draining) begin
      intake_ops = 0;
      port_held = 0;
    end else begin
      intake_ops = intake_ops - (issue_new ? 1 : 0) + ((op_valid && op_ready) ? 1 : 0);
      port_held = op_valid && op_ready;
    end
    if (unit_reset) begin
      completions.delete();
      late_before = 0;
    end
  end

  final begin
    $display("stage-1 check: %0d cycles, %0d with a late completion, %0d with an operation held at the port behind one, %0d port operations first before a reserved slot, %0d skid operations ahead of a commit, %0d failures",
             cycle, late_cycles, late_stalls, port_passed, skid_first, failures);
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
  .completion_late (u_commit.completion_late)
);
