#!/bin/bash
# =============================================================================
# run.sh  Mutant equivalence proofs of single units
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

timeout=${PROOF_TIMEOUT:-600}
out=${PROOF_OUT:-$root/build/formal}
failed=0

prove() {
  if ! python3 tests/formal/miter.py --timeout "$timeout" --out "$out" "$@"; then
    failed=1
  fi
}

# ------------------------------------------------------------------------------
# Replay ready in the key stage
# ------------------------------------------------------------------------------

# Sign-off mutant 100: rst_n stuck at 1 in replay_ready
prove --name key_replay_ready_reset --unit tru_key --file rtl/tru_key.sv --line 152 \
      --old 'rst_n & work_free & ~reissue_valid' --new "1'b1 & work_free & ~reissue_valid" --expect equal

# Bad input: replay_ready without the reissue term, which the ports show
prove --name key_replay_ready_reissue --unit tru_key --file rtl/tru_key.sv --line 152 \
      --old 'rst_n & work_free & ~reissue_valid' --new 'rst_n & work_free' --expect differ

# ------------------------------------------------------------------------------
# Complete flags in classify
# ------------------------------------------------------------------------------

# Sign-off mutant 5: reset value 1 for lane 0's complete flag
prove --name classify_complete_reset --unit tru_classify --file rtl/tru_classify.sv --line 119 \
      --old "outcome_complete <= '0;" --new "outcome_complete <= 4'b0001;" --expect equal

# ------------------------------------------------------------------------------
# Complete flags through the slot table and replay buffer
# ------------------------------------------------------------------------------

# The resolve unit with the replay buffer's macros, on one clock with the
# clock gates as enables
resolve=(--unit tru_resolve_replay --parent tests/formal/tru_resolve_replay.sv --parent rtl/tru_resolve.sv
         --source tests/formal/tru_resolve_replay.sv --model tests/formal/regfile_64x64_cell.v
         --clock-gates enables --timeout 1000 --wall 1200)

# Sign-off mutant 5: reset value 1 for lane 0's complete flag
# BMC with every input free gave no answer at cycle 8 within 1,100 s, so the
# fill port, the miss port's credit, the early lookups and res_ready are held
# low. That can only show a difference, and an equal result fails as undecided.
# BMC solves from cycle 8 on, the depth of the replay read that returns the
# changed lane field, because the cycles before take longer to rule out.
prove --name resolve_complete_reset "${resolve[@]}" --bmc 11 --bmc-start 8 \
      --tie pass_early --tie fill_valid --tie fill_data --tie mmu_commit_valid --tie mmu_commit \
      --tie miss_credit --tie mmu_op_ready --tie res_ready \
      --file rtl/tru_classify.sv --line 119 \
      --old "outcome_complete <= '0;" --new "outcome_complete <= 4'b0001;" --expect equal

# Bad input: hit count 1 at reset, which the ports show
prove --name resolve_count_hits_reset "${resolve[@]}" --bmc 4 --file rtl/tru_classify.sv --line 123 \
      --old "count_hits       <= 3'd0;" --new "count_hits       <= 3'd1;" --expect differ

if [ "$failed" -ne 0 ]; then
  echo "FAIL mutant proofs"
  exit 1
fi
echo "PASS mutant proofs"
