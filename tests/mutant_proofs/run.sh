#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/mutant_proofs"
rtl="$root/rtl"
target=${1:-all}
status=0

case "$target" in
  all|good|bad) ;;
  *)
    echo "FAIL mutant proofs: unknown target $target (all, good or bad)"
    exit 1
    ;;
esac

# tools and files
for tool in yosys yosys-abc yices-smt2 sby perl timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL mutant proofs: $tool not found"
    exit 1
  fi
done
for file in "$here/mutant_proofs.sby" "$here/locator_outputs.sv" "$here/locator_miter.sv" "$here/aligner_miter.sv" \
    "$here/sequencer_miter.sv" "$here/writer_miter.sv" "$here/rd_regs_hold.sv" "$here/clock_gate_cell.sv" \
    "$here/seed_handover.sv" "$rtl/wpc_sync.sv" "$rtl/wpc_locator.sv" "$rtl/wpc_aligner.sv" "$rtl/wpc_sequencer.sv" \
    "$rtl/wpc_writer.sv" "$rtl/wpc_rd_regs.sv" "$rtl/wpc_clock_gate.sv" "$rtl/wpc_reset_sync.sv"; do
  if [ ! -f "$file" ]; then
    echo "FAIL mutant proofs: $file missing"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build/mutants"

# a mutant is a renamed copy of the module with one change; a substitution that matches
# nothing stops the check, so an edit of the RTL cannot leave a proof of something else
mutate() {
  local name=$1
  local source=$2
  local program=$3
  if ! perl -0777 -pe "$program" "$rtl/$source" > "$build/mutants/$name.sv" 2> "$build/mutants/$name.err"; then
    cat "$build/mutants/$name.err"
    echo "FAIL mutant proofs: $name not made from $source"
    status=1
  fi
}

# locator line 347: lane 1 takes its first crossing as its last
mutate wpc_locator_first_last wpc_locator.sv '
  s/module wpc_locator #\(/module wpc_locator_mutant #(/ or die "module\n";
  s/(fraction_found\[kind\]\[lane\] <= upper_found\[)kind(\]\[lane\];)/$1(kind == 1 \&\& lane == 1) ? 0 : kind$2/
    or die "fraction_found\n";'

# locator line 336: fraction_valid never reset
mutate wpc_locator_fraction_valid wpc_locator.sv '
  s/module wpc_locator #\(/module wpc_locator_mutant #(/ or die "module\n";
  s/  always_ff \@\(posedge clk or negedge rst_n\) begin\n    if \(!rst_n\) begin\n      fraction_valid <= 1\x27b0;\n    end else begin\n      fraction_valid <= upper_valid;\n    end\n  end\n/  always_ff \@(posedge clk) begin\n    fraction_valid <= upper_valid;\n  end\n/
    or die "fraction_valid\n";'

# aligner line 76: the held end samples load in every cycle
mutate wpc_aligner_end_sample wpc_aligner.sv '
  s/module wpc_aligner \(/module wpc_aligner_mutant (/ or die "module\n";
  s/      held_end_sample <= \x270;\n// or die "reset\n";
  s/      held_end_sample <= end_sample;\n// or die "load\n";
  s/(\n  \/\/ sync search on the incoming word\n)/\n  always_ff \@(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      held_end_sample <= \x270;\n    end else begin\n      held_end_sample <= end_sample;\n    end\n  end\n$1/
    or die "block\n";'

# the aligner as it is, for the locator mutant at line 347
mutate wpc_aligner_first_last wpc_aligner.sv '
  s/module wpc_aligner \(/module wpc_aligner_mutant (/ or die "module\n";'

# sequencer line 206: ending never reset, so it takes any value through a reset
mutate wpc_sequencer_ending wpc_sequencer.sv '
  s/module wpc_sequencer \(/module wpc_sequencer_mutant (/ or die "module\n";
  s/(\n    logic ending;\n)/$1    logic ending_reset;\n/ or die "declaration\n";
  s/(\n            read_only <= 1\x27b0;\n            ending <= )1\x27b0;/$1ending_reset;/ or die "reset\n";'

# sequencer line 533: bit 3 of the context inverted in every SUM cycle
mutate wpc_sequencer_context wpc_sequencer.sv '
  s/module wpc_sequencer \(/module wpc_sequencer_mutant (/ or die "module\n";
  s/(            engine_ctx <= 5\x27d0;\n        end else )if \(step_write\) begin\n            engine_ctx <= engine_ctx \+ 5\x27d1;\n/$1begin\n            engine_ctx <= (step_write ? engine_ctx + 5\x27d1 : engine_ctx) ^ 5\x27b01000;\n/
    or die "engine_ctx\n";'

# sequencer line 392: the lane steps as in COLLECT in every sweep phase
mutate wpc_sequencer_lane wpc_sequencer.sv '
  s/module wpc_sequencer \(/module wpc_sequencer_mutant (/ or die "module\n";
  s/(                default: begin\n                end\n            endcase\n)(        end\n    end\n\n    \/\/ bank port)/$1            if (sweep_phase != COLLECT) begin\n                if (sweep_lane == 3\x27d4) begin\n                    sweep_lane <= 3\x27d0;\n                end else if (sweep_lane == 3\x27d3 \&\& last_bin) begin\n                    sweep_lane <= 3\x27d0;\n                end else begin\n                    sweep_lane <= sweep_lane + 3\x27d1;\n                end\n            end\n$2/
    or die "sweep_lane\n";'

# sequencer line 350: the write pass seed loads in every cycle
mutate wpc_sequencer_seed wpc_sequencer.sv '
  s/module wpc_sequencer \(/module wpc_sequencer_mutant (/ or die "module\n";
  s/(        if \(state == WRITE_PASS && !pass_req\) begin\n            pass_preamble_words <= preamble_words;\n            pass_data_words <= data_words;\n)            pass_prbs_seed <= prbs_seed;\n/        pass_prbs_seed <= prbs_seed;\n$1/
    or die "pass_prbs_seed\n";'

# the writer as it is, for the sequencer mutant at line 350 (tasks writer_seed and seed_handover)
mutate wpc_writer_seed wpc_writer.sv '
  s/module wpc_writer \(/module wpc_writer_mutant (/ or die "module\n";'

# mutants that the benches catch
mutate wpc_locator_bad wpc_locator.sv '
  s/module wpc_locator #\(/module wpc_locator_mutant #(/ or die "module\n";
  s/(      tap_sample\[index\] <= window\[index \+ 1\];\n    end\n)/$1    tap_sample[3][3] <= 1\x27b1;\n/ or die "tap_sample\n";'

mutate wpc_aligner_bad wpc_aligner.sv '
  s/module wpc_aligner \(/module wpc_aligner_mutant (/ or die "module\n";
  s/held_first_pos <= first_pos;/held_first_pos <= first_pos \& ~24\x27d64;/ or die "held_first_pos\n";'

mutate wpc_sequencer_bad wpc_sequencer.sv '
  s/module wpc_sequencer \(/module wpc_sequencer_mutant (/ or die "module\n";
  s/code_write_en <= state == LOAD \|\| step_write;/code_write_en <= state == LOAD || !step_write;/
    or die "code_write_en\n";'

# the seed mutant with the code_write_en change above, so that only the outputs differ
mutate wpc_sequencer_seed_bad wpc_sequencer.sv '
  s/module wpc_sequencer \(/module wpc_sequencer_mutant (/ or die "module\n";
  s/(        if \(state == WRITE_PASS && !pass_req\) begin\n            pass_preamble_words <= preamble_words;\n            pass_data_words <= data_words;\n)            pass_prbs_seed <= prbs_seed;\n/        pass_prbs_seed <= prbs_seed;\n$1/
    or die "pass_prbs_seed\n";
  s/code_write_en <= state == LOAD \|\| step_write;/code_write_en <= state == LOAD || !step_write;/
    or die "code_write_en\n";'

mutate wpc_writer_bad wpc_writer.sv '
  s/module wpc_writer \(/module wpc_writer_mutant (/ or die "module\n";
  s/prbs_bits\[t\] = prbs\[14 - t\] \^ prbs\[13 - t\];/prbs_bits[t] = prbs[14 - t] ^ (t == 3 ? 1\x27b0 : prbs[13 - t]);/
    or die "prbs_bits\n";'

mutate wpc_rd_regs_bad wpc_rd_regs.sv '
  s/\.enable\(config_write\[index\]\)/.enable(index == LOSS_THRESHOLD ? 1\x27b1 : config_write[index])/ or die "config_write\n";'

if [ $status -ne 0 ]; then
  echo "MUTANT PROOFS FAIL"
  exit 1
fi

# returns 0 on a proof, 1 on a counterexample, 2 when the task could not decide or run
prove() {
  local task=$1
  local log="$build/$task.log"
  (cd "$here" && timeout 1800 sby -f -d "$build/$task" mutant_proofs.sby "$task") > "$log" 2>&1
  grep -h 'summary:\|DONE' "$log" | grep -v 'Elapsed' | sed "s/^SBY [0-9:]* /  /"
  if grep -q "DONE (PASS, rc=0)" "$log"; then
    return 0
  fi
  if grep -q "DONE (FAIL, rc=2)" "$log"; then
    return 1
  fi
  return 2
}

if [ "$target" != bad ]; then
  for task in locator_outputs locator_first_last locator_fraction_valid aligner_first_last aligner_end_sample \
      sequencer_ending sequencer_context sequencer_lane rd_regs_hold sequencer_seed writer_seed seed_handover; do
    prove "$task"
    result=$?
    if [ $result -eq 0 ]; then
      echo "PASS mutant proofs: $task proved"
    else
      echo "FAIL mutant proofs: $task not proved (see $build/$task.log)"
      status=1
    fi
  done
fi

if [ "$target" != good ]; then
  for task in locator_bad aligner_bad sequencer_bad rd_regs_bad sequencer_seed_bad writer_bad seed_handover_bad; do
    prove "$task"
    result=$?
    if [ $result -eq 1 ]; then
      echo "PASS mutant proofs: $task has a counterexample, as it must"
    else
      echo "FAIL mutant proofs: $task gave no counterexample (see $build/$task.log)"
      status=1
    fi
  done
fi

if [ $status -eq 0 ]; then
  echo "MUTANT PROOFS PASS"
else
  echo "MUTANT PROOFS FAIL"
fi
exit $status
