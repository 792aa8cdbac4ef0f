[tasks]
# the bad tasks carry mutants that the benches catch, or drop the seed hold
# (seed_handover_bad), and must fail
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
sequencer_seed induction
sequencer_seed_bad induction
rd_regs_hold pdr
rd_regs_bad pdr
writer_seed pdr
writer_bad pdr
seed_handover handover
seed_handover_bad handover

[options]
mode prove
induction: depth 6
rd_regs_hold: multiclock on
rd_regs_bad: multiclock on
handover: multiclock on
seed_handover: depth 6
seed_handover_bad: depth 12

[engines]
pdr: abc pdr
induction: smtbmc yices
handover: smtbmc yices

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
sequencer_seed: read_slang -D SEED_EVERY_CYCLE wpc_sync.sv wpc_sequencer.sv wpc_sequencer_seed.sv sequencer_miter.sv --top sequencer_miter
sequencer_seed_bad: read_slang -D SEED_EVERY_CYCLE wpc_sync.sv wpc_sequencer.sv wpc_sequencer_seed_bad.sv sequencer_miter.sv --top sequencer_miter
rd_regs_hold: read_slang wpc_sync.sv clock_gate_cell.sv wpc_clock_gate.sv wpc_rd_regs.sv rd_regs_hold.sv --top rd_regs_hold
rd_regs_bad: read_slang wpc_sync.sv clock_gate_cell.sv wpc_clock_gate.sv wpc_rd_regs_bad.sv rd_regs_hold.sv --top rd_regs_hold
writer_seed: read_slang wpc_sync.sv wpc_writer.sv wpc_writer_seed.sv writer_miter.sv --top writer_miter
writer_bad: read_slang wpc_sync.sv wpc_writer.sv wpc_writer_bad.sv writer_miter.sv --top writer_miter
seed_handover: read_slang wpc_sync.sv wpc_reset_sync.sv wpc_sequencer.sv wpc_sequencer_seed.sv wpc_writer.sv wpc_writer_seed.sv seed_handover.sv --top seed_handover
seed_handover_bad: read_slang -D SEED_FREE wpc_sync.sv wpc_reset_sync.sv wpc_sequencer.sv wpc_sequencer_seed.sv wpc_writer.sv wpc_writer_seed.sv seed_handover.sv --top seed_handover

# single-clock tasks let resets act at clock edges (async2sync), which holds because
# wpc_reset_sync asserts its output at once and releases it through two flops, so a reset
# spans at least two clock edges in func mode; in test mode the tester holds the resets
# through capture. The register block's tasks run the clock gates' latches and gated clocks
# (multiclock), with the reset free at every step. The handover tasks run clk_rd and clk_wr
# free and unrelated (multiclock), with both reset pins free and passed through
# wpc_reset_sync under a free test_mode.
prep -auto-top
flatten
handover: cutpoint w:u_original.count w:u_mutant.count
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
../../rtl/wpc_writer.sv
../../rtl/wpc_rd_regs.sv
../../rtl/wpc_clock_gate.sv
../../rtl/wpc_reset_sync.sv
locator_outputs.sv
locator_miter.sv
aligner_miter.sv
sequencer_miter.sv
writer_miter.sv
rd_regs_hold.sv
clock_gate_cell.sv
seed_handover.sv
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
sequencer_seed: ../../build/mutant_proofs/mutants/wpc_sequencer_seed.sv
sequencer_seed_bad: ../../build/mutant_proofs/mutants/wpc_sequencer_seed_bad.sv
rd_regs_bad: ../../build/mutant_proofs/mutants/wpc_rd_regs_bad.sv
writer_seed: ../../build/mutant_proofs/mutants/wpc_writer_seed.sv
handover: ../../build/mutant_proofs/mutants/wpc_sequencer_seed.sv
handover: ../../build/mutant_proofs/mutants/wpc_writer_seed.sv
writer_bad: ../../build/mutant_proofs/mutants/wpc_writer_bad.sv
