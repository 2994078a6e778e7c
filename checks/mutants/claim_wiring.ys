read_verilog -sv -lib checks/mutants/icg_box.v
read_verilog -sv -lib checks/mutants/sram_boxes.v
read_slang --top cotillion_mc rtl/blend_lane.v rtl/blend_product.v rtl/booth_partial_product.v rtl/carry_save_adder.v rtl/carry_save_level.v rtl/clock_gate.v rtl/compound.v rtl/cotillion_mc.v rtl/csr.v rtl/filter_coeff.v rtl/filter_lane.v rtl/filter_products.v rtl/job_queue.v rtl/park_ctrl.v rtl/pred_out.v rtl/prefix_adder.v rtl/ref_fetch.v rtl/ref_shuffle.v rtl/reset_sync.v rtl/scoreboard.v rtl/sram_256x128.v rtl/sram_256x64.v rtl/strip_walker.v
hierarchy -top cotillion_mc
proc
memory
# the scoreboard's claim inputs are the job queue's claim outputs
sat -seq 1 -ignore_unknown_cells -verify -prove u_scoreboard.claim_neighbor u_job_queue.claim_neighbor -prove u_scoreboard.claim_plane u_job_queue.claim_plane -prove u_scoreboard.claim_left u_job_queue.claim_left -prove u_scoreboard.claim_readers u_job_queue.claim_readers
