[tasks]
# the bad tasks carry mutants that the benches catch, and must fail
locator_outputs pdr
locator_first_last pdr
locator_fraction_valid pdr
locator_bad pdr
aligner_first_last induction
aligner_end_sample induction
aligner_bad induction
sequencer_ending induction
sequencer_context induction
sequencer_lane induction
sequencer_bad induction

[options]
mode prove
induction: depth 6

[engines]
pdr: abc pdr
induction: smtbmc yices

[script]
locator_outputs: read_slang wpc_locator.sv locator_outputs.sv --top locator_outputs
locator_first_last: read_slang -D LAST_FOUND_FROM_FIRST wpc_locator.sv wpc_locator_first_last.sv locator_miter.sv --top locator_miter
locator_fraction_valid: read_slang wpc_locator.sv wpc_locator_fraction_valid.sv locator_miter.sv --top locator_miter
locator_bad: read_slang wpc_locator.sv wpc_locator_bad.sv locator_miter.sv --top locator_miter
aligner_first_last: read_slang -D LAST_FOUND_FROM_FIRST wpc_aligner.sv wpc_aligner_first_last.sv aligner_miter.sv --top aligner_miter
aligner_end_sample: read_slang -D END_SAMPLE_EVERY_CYCLE wpc_aligner.sv wpc_aligner_end_sample.sv aligner_miter.sv --top aligner_miter
aligner_bad: read_slang wpc_aligner.sv wpc_aligner_bad.sv aligner_miter.sv --top aligner_miter
sequencer_ending: read_slang -D ENDING_UNRESET wpc_sync.sv wpc_sequencer.sv wpc_sequencer_ending.sv sequencer_miter.sv --top sequencer_miter
sequencer_context: read_slang -D CONTEXT_PARITY wpc_sync.sv wpc_sequencer.sv wpc_sequencer_context.sv sequencer_miter.sv --top sequencer_miter
sequencer_lane: read_slang -D LANE_WRAP wpc_sync.sv wpc_sequencer.sv wpc_sequencer_lane.sv sequencer_miter.sv --top sequencer_miter
sequencer_bad: read_slang wpc_sync.sv wpc_sequencer.sv wpc_sequencer_bad.sv sequencer_miter.sv --top sequencer_miter

# resets act at clock edges (async2sync), which holds because wpc_reset_sync asserts its
# output at once and releases it through two flops, so a reset spans at least two clock
# edges in func mode; in test mode the tester holds the resets through capture
prep -auto-top
flatten
memory_map
opt_clean
setundef -undriven -anyseq

# both copies start from zeros, as in the mutants check
setundef -zero -init
opt -full
opt_merge -share_all
opt_clean

[files]
../../rtl/wpc_sync.sv
../../rtl/wpc_locator.sv
../../rtl/wpc_aligner.sv
../../rtl/wpc_sequencer.sv
locator_outputs.sv
locator_miter.sv
aligner_miter.sv
sequencer_miter.sv
locator_first_last: ../../build/mutant_proofs/mutants/wpc_locator_first_last.sv
locator_fraction_valid: ../../build/mutant_proofs/mutants/wpc_locator_fraction_valid.sv
locator_bad: ../../build/mutant_proofs/mutants/wpc_locator_bad.sv
aligner_first_last: ../../build/mutant_proofs/mutants/wpc_aligner_first_last.sv
aligner_end_sample: ../../build/mutant_proofs/mutants/wpc_aligner_end_sample.sv
aligner_bad: ../../build/mutant_proofs/mutants/wpc_aligner_bad.sv
sequencer_ending: ../../build/mutant_proofs/mutants/wpc_sequencer_ending.sv
sequencer_context: ../../build/mutant_proofs/mutants/wpc_sequencer_context.sv
sequencer_lane: ../../build/mutant_proofs/mutants/wpc_sequencer_lane.sv
sequencer_bad: ../../build/mutant_proofs/mutants/wpc_sequencer_bad.sv
