#!/bin/bash
# =============================================================================
# run.sh  Mutant equivalence proofs of single units
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

timeout=${PROOF_TIMEOUT:-600}
failed=0

prove() {
  if ! python3 tests/formal/miter.py --timeout "$timeout" "$@"; then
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

if [ "$failed" -ne 0 ]; then
  echo "FAIL mutant proofs"
  exit 1
fi
echo "PASS mutant proofs"
