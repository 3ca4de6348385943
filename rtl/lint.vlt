`verilator_config

// gated register slices
// The lint counts every generate copy of a gated always_ff as a driver of the whole array. In
// each case below, one element or slice is written by exactly one always_ff on a gate of its own.

// port register, one 128-bit quarter per gate
lint_off -rule MULTIDRIVEN -file "*rtl/mgc_req_ingress.sv" -match "*'mgc.u_req_ingress.beat_data'"

// upper header, one 128-bit half per gate
lint_off -rule MULTIDRIVEN -file "*rtl/mgc_req_ingress.sv" -match "*'mgc.u_req_ingress.header_upper'"

// key descriptors, written only in mgc_req_ingress, one per gate
lint_off -rule MULTIDRIVEN -file "*rtl/mgc.sv" -match "*'mgc.batch_desc'"

// lookup beats, written only in mgc_splitter, one channel per gate
lint_off -rule MULTIDRIVEN -file "*rtl/mgc.sv" -match "*'mgc.lkp_data'"

// classify register, one response channel per gate
lint_off -rule MULTIDRIVEN -file "*rtl/mgc_tracker.sv" -match "*'mgc.u_tracker.class_slot'"
lint_off -rule MULTIDRIVEN -file "*rtl/mgc_tracker.sv" -match "*'mgc.u_tracker.class_key'"
lint_off -rule MULTIDRIVEN -file "*rtl/mgc_tracker.sv" -match "*'mgc.u_tracker.class_lines'"

// beat register toward the crossbar, written only in mgc_tracker, one response channel per gate
lint_off -rule MULTIDRIVEN -file "*rtl/mgc.sv" -match "*'mgc.beat_bank'"
lint_off -rule MULTIDRIVEN -file "*rtl/mgc.sv" -match "*'mgc.beat_row'"
lint_off -rule MULTIDRIVEN -file "*rtl/mgc.sv" -match "*'mgc.beat_data'"

// credit buffer, one entry per gate
lint_off -rule MULTIDRIVEN -file "*rtl/mgc_rsp_ingress.sv" -match "*'fifo'"

// write queue, one entry per gate
lint_off -rule MULTIDRIVEN -file "*rtl/mgc_write_queue.sv" -match "*'entry_row'"
lint_off -rule MULTIDRIVEN -file "*rtl/mgc_write_queue.sv" -match "*'entry_data'"

// unread inputs and bits

// scan chains are stitched after placement, so the RTL leaves scan_in open
lint_off -rule UNUSEDSIGNAL -file "*rtl/mgc.sv" -match "*'scan_in'"

// the row travels in second_row, so only the group parity (bank half) is read
lint_off -rule UNUSEDSIGNAL -file "*rtl/mgc_release.sv" -match "*'second_group'[3:1]"

// the entry file is (key + slot) mod 4, which no upper slot bit can change
lint_off -rule UNUSEDSIGNAL -file "*rtl/mgc_pkg.sv" -match "*'slot'[4]"

// the entry address is 4 slot + key / 4, which the two low key bits cannot change
lint_off -rule UNUSEDSIGNAL -file "*rtl/mgc_pkg.sv" -match "*'key'[1:0]"

// TAG_BITS and ROW_BITS name field widths that the RTL spells out from their parts
lint_off -rule UNUSEDPARAM -file "*rtl/mgc_pkg.sv" -match "*'TAG_BITS'"
lint_off -rule UNUSEDPARAM -file "*rtl/mgc_pkg.sv" -match "*'ROW_BITS'"

// status 2 and reserved status 3 are both taken as errors by the default branch of the classify case
lint_off -rule UNUSEDPARAM -file "*rtl/mgc_pkg.sv" -match "*'RSP_ERROR'"

// kit clock gate model
// ICGx1_ASAP7_75t_R is read from the kit's sequential cell model, whose timing checks and
// latch table the lint cannot use. The waivers cover that file alone.

// specify blocks carry only timing
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"

// the notifier is driven only by timing checks
lint_off -rule UNDRIVEN -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v" -match "*'notifier'"

// the adacond terms feed only the specify block
lint_off -rule UNUSEDSIGNAL -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v" -match "*'adacond?'"

// the lint converts the latch UDP table (altos_latch) to a blocking assignment
lint_off -rule BLKSEQ -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v" -lines 145
