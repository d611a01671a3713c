`verilator_config

// outputs that a design does not need are left open with .name()
lint_off -rule PINCONNECTEMPTY -file "*rtl/*"

// rrs_core.sv
lint_off -rule UNUSEDSIGNAL -file "*rtl/lib/rrs_secded_dec.sv" -match "*'again'*"  // the recomputed word repeats the data; only its check bits are read
lint_off -rule UNUSEDSIGNAL -file "*rtl/lib/rrs_ecc_ram.sv" -match "*'wcheck'*"  // read only with EXTERNAL_CHECK; the other memories tie it to zero
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_core.sv" -match "*'hm_oc_mid'*"  // outcome ports carry a packet number, which is 10 bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_core.sv" -match "*'rd_single'*"  // single errors in payload reads are counted inside rrs_payload
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_core.sv" -match "*'replay_ready'*"  // replays read through engine 0, so engine 1 leaves its replay port open
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_core.sv" -match "*'replay_rsp_data'*"  // replays read through engine 0, so engine 1 leaves its replay port open
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_core.sv" -match "*'replay_rsp_double'*"  // the host-write channel does not take the error flag of a replay read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_core.sv" -match "*'replay_rsp_valid'*"  // replays read through engine 0, so engine 1 leaves its replay port open
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_core.sv" -match "*'xc_oc_mid'*"  // outcome ports carry a packet number, which is 10 bits

// rrs_host_mux.sv
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_host_mux.sv" -match "*'emit_span'*"  // only some fields of this word are read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_host_mux.sv" -match "*'record'*"  // the function reads only some fields of its argument
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_host_mux.sv" -match "*'span'*"  // the function reads only some fields of its argument

// rrs_msgunit.sv
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'a_word'*"  // only some fields of this word are read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'bt_count'*"  // fill count of a queue that is not needed
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'bt_head'*"  // only some fields of this word are read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'clr_starved_all'*"  // driven and not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'cr_in_ready'*"  // push-side ready of a queue whose room is checked from its fill count before the push
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'d_rvalid'*"  // read-valid flag of a ram whose reads the pipeline times itself
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'dq_in_ready'*"  // push-side ready of a queue whose room is checked from its fill count before the push
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'fo_in_ready'*"  // push-side ready of a queue whose room is checked from its fill count before the push
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'fr_in_ready'*"  // push-side ready of a queue whose room is checked from its fill count before the push
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'hq_in_ready'*"  // push-side ready of a queue whose room is checked from its fill count before the push
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'hr_count'*"  // fill count of a queue that is not needed
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'hr_in_ready'*"  // push-side ready of a queue whose room is checked from its fill count before the push
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'hw_in_ready'*"  // push-side ready of a queue whose room is checked from its fill count before the push
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'need_block'*"  // driven and not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'outcome_offset'*"  // only some fields of this word are read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'p_rvalid'*"  // read-valid flag of a ram whose reads the pipeline times itself
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'pf_in_ready'*"  // push-side ready of a queue whose room is checked from its fill count before the push
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'pl_in_ready'*"  // push-side ready of a queue whose room is checked from its fill count before the push
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'q_rvalid'*"  // read-valid flag of a ram whose reads the pipeline times itself
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'rg_wdata'*"  // only some fields of this word are read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'ring_index'*"  // the ring has at most 2^23 records, so bit 23 of the index is never used
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'rq_fill_count'*"  // fill count of a queue that is not needed
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'rq_fill_ready'*"  // push-side ready of a queue whose room is checked from its fill count before the push
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'wake_pending'*"  // the wait lists export this flag and the engine does not read it
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'we_ready'*"  // push-side ready of a queue whose room is checked from its fill count before the push
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'xj_in_ready'*"  // push-side ready of a queue whose room is checked from its fill count before the push
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit.sv" -match "*'xq_in_ready'*"  // push-side ready of a queue whose room is checked from its fill count before the push

// rrs_msgunit_wait.sv
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit_wait.sv" -match "*'d'*"  // only the sign bit of the group difference is read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit_wait.sv" -match "*'held_next'*"  // only the next field of the held link is read

// rrs_msgunit_pick.sv
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit_pick.sv" -match "*'inner'*"  // the function reads only some fields of its argument

// rrs_msgunit_pkg.sv
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit_pkg.sv" -match "*'d'*"  // the function reads only some fields of its argument
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_msgunit_pkg.sv" -match "*'n'*"  // the function reads only some fields of its argument

// rrs_payload.sv
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_payload.sv" -match "*'cells'*"  // the function reads only some fields of its argument
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_payload.sv" -match "*'pkt'*"  // the function reads only some fields of its argument
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_payload.sv" -match "*'table_rdata'*"  // only some fields of this word are read

// rrs_pkg.sv
lint_off -rule UNUSEDPARAM -file "*rtl/core/rrs_pkg.sv" -match "*'CS_PHASE'*"  // package constant kept for the testbenches
lint_off -rule UNUSEDPARAM -file "*rtl/core/rrs_pkg.sv" -match "*'MSG_MAX'*"  // package constant kept for the testbenches
lint_off -rule UNUSEDPARAM -file "*rtl/core/rrs_pkg.sv" -match "*'QPS_PER_BANK'*"  // package constant kept for the testbenches
lint_off -rule UNUSEDPARAM -file "*rtl/core/rrs_pkg.sv" -match "*'RING_WORDS'*"  // package constant kept for the testbenches
lint_off -rule UNUSEDPARAM -file "*rtl/core/rrs_pkg.sv" -match "*'SEG_MAX'*"  // package constant kept for the testbenches
lint_off -rule UNUSEDPARAM -file "*rtl/core/rrs_pkg.sv" -match "*'WINDOW'*"  // package constant kept for the testbenches
lint_off -rule UNUSEDPARAM -file "*rtl/core/rrs_pkg.sv" -match "*'WORDS_PER_CELL'*"  // package constant kept for the testbenches
lint_off -rule WIDTHEXPAND -file "*rtl/core/rrs_pkg.sv" -match "*'21'*"  // npkts widens a 21-bit sum to int on purpose
lint_off -rule WIDTHEXPAND -file "*rtl/core/rrs_pkg.sv" -match "*'length'*"  // npkts widens a 21-bit sum to int on purpose

// rrs_place.sv
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_place.sv" -match "*'first_byte'*"  // only some fields of this word are read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_place.sv" -match "*'job'*"  // only some fields of this word are read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_place.sv" -match "*'tag_valid'*"  // read only by a simulation check

// rrs_port_rx.sv
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_port_rx.sv" -match "*'lane_sof'*"  // read only by a simulation check, because the word count marks the frame start

// rrs_regs.sv
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_regs.sv" -match "*'payload_double_count'*"  // these counters move by at most one a cycle, so their low bit shows each step
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_regs.sv" -match "*'payload_single_count'*"  // these counters move by at most one a cycle, so their low bit shows each step
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_regs.sv" -match "*'table_double_count'*"  // these counters move by at most one a cycle, so their low bit shows each step
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_regs.sv" -match "*'table_single_count'*"  // these counters move by at most one a cycle, so their low bit shows each step

// rrs_tracker_bank.sv
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_tracker_bank.sv" -match "*'a_next_open'*"  // only some fields of this word are read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_tracker_bank.sv" -match "*'bs_cross'*"  // driven and not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_tracker_bank.sv" -match "*'lane_count'*"  // fill count of a queue that is not needed
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_tracker_bank.sv" -match "*'w_job'*"  // only some fields of this word are read

// rrs_xcache.sv
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_xcache.sv" -match "*'held_unlink'*"  // only some fields of this word are read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_xcache.sv" -match "*'l'*"  // only some fields of this word are read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_xcache.sv" -match "*'last_byte'*"  // only some fields of this word are read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_xcache.sv" -match "*'next_job'*"  // only some fields of this word are read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_xcache.sv" -match "*'now_us'*"  // wait ages are kept as 8-bit microsecond stamps
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_xcache.sv" -match "*'xj_t0'*"  // wait ages need only the low bits of the commit stamp
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_xcache.sv" -match "*'s'*"  // the function reads only some fields of its argument
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_xcache.sv" -match "*'vpn'*"  // only some fields of this word are read
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_xcache.sv" -match "*'xrsp_large'*"  // the emulator answers with the 4 KiB page inside a large mapping, so the flag is not needed

// rrs_xcache_nodes.sv
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_xcache_nodes.sv" -match "*'head_len'*"  // the function reads only some fields of its argument
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rrs_xcache_nodes.sv" -match "*'visit_other'*"  // only some fields of this word are read
