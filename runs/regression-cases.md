# Regression cases for wait losses, walks, bypass tags and reset state

Twelve top-level cases were written from the documents for behaviour that the
existing cases did not reach. Each is a scenario that the reference model
predicts, written by `tests/cases/make_regression_cases.py`, and names its rule
in its `checks` key. Where the rule concerns a register value the scenario
reads it with `register_reads` at a time that the rule fixes.

Three things were added to the testbench and model so that the cases could be
stated at all. Scenarios gained `register_writes` and `register_reads` by
register name (not seen by the model). The model learned writes of
hole_timeout, desc_delay, xlat_delay and pd_base, and a start_msn write now
sets the producer, as the specification's further rules say (the model
had the same fault as the RTL, and `tests/model/test_register_writes.py`
fails on the old model in 7 of 9 tests). The behavioural SRAM takes
`+sram_random=SEED` for arbitrary power-on contents. Verilator's
`+verilator+rand+reset+2` was not used for this, because it also randomizes
the testbench's SDRAM store and tables. The ECP5 block-RAM model keeps the
zeros that the device has after configuration.

The testbench also checks now that the bridge has carried every time-zero
enable before the first frame. The first drafts of two cases started traffic
at 20 µs with 117 and 200 QPs. Their frames then met disabled QPs and were
dropped, with nothing in the log to say why. Traffic now starts 20 µs plus
1 µs per QP after time zero, and a draft of that kind fails with
`FAIL every qp enabled by 725.283 us, before the first frame at 688.929 us`.

## Cases

| Case | Rule (document, section) | Checked | behav s | ECP5 s |
|---|---|---|---|---|
| nothing_posted_wait_loss | specification, packet outcomes | 117 QPs with nothing posted each park one zero-length packet, every one a wait loss, free_cells 576 at the wait limit plus 60 µs, next_msn 1 on every QP | 15 | 29 |
| unposted_qp_at_line_rate | rates, payload buffer; design review R10 | wait limit 70 µs, minimum frames on four ports for four QPs, one with nothing posted. 85 µs after the last frame every packet of that QP is a wait loss (260), free_cells reads 576, drop_no_cell and drop_overflow read 0 | 21 | 39 |
| hole_timeout_lowered | specification, hole timer and completion | 200 QPs each hold a hole at msn 0, then hole_timeout goes from 16,383 to 10 µs. 400 records, next_msn 2 on every QP | 19 | 39 |
| doorbell_inside_group | specification, further rules | three producer writes whose walks end inside a group, desc_delay 4,000 cycles, packets 200 µs later. desc_requests 11 before the packets, every packet placed | 16 | 34 |
| start_msn_sets_producer | specification, further rules | producer 0x1234, then start_msn 0xBEEF on a disabled QP, producer reads 0xBEEF | 5 | 11 |
| start_msn_posts_nothing | specification, further rules | a QP stopped, producer written, start_msn written, enabled again: nothing is posted, so its two packets are wait losses | 7 | 13 |
| page_crossing_bypass | specification, translation cache; interface, where requests meet | 12 page-crossing packets whose two sets have every way pending, xlat_delay 600 cycles. Every packet placed once | 3 (aborts) | 5 (aborts) |
| power_on_registers, power_on_registers_2 | registers, core global and counters | `+sram_random=1` and `=2`, register reads only at 0, 100 and 250 µs: free_cells 576, core_status 0, every core counter 0 | 7, 8 | 15 |
| power_on_traffic | specification, placement | `+sram_random=3` with the page_crossing family's traffic: records, memory, free_cells 576, no uncorrectable error | 10 | 19 |
| core_reset_remapped_page | specification, translation cache | a message placed through one page, a core reset with a pending way, pd_base moved to a directory that maps the page elsewhere, the same message again: payload at the new page, free_cells 576, wait_losses 0 | 7 | 13 |
| fault_kept | specification, translation cache | two messages on a page whose table entry is not present, xlat_delay raised from 500 to 5,000 cycles between them: both fault, xlat_requests 1 | 6 | 12 |

Times are wall-clock seconds per case with three cases side by side, the
model's prediction included.

## Failures on 0a1924d

Every case failed in the behavioural build. In the ECP5 build all failed except
the three power-on cases, which start from zeroed block RAM there.

    nothing_posted_wait_loss: free_cells ... reads 0000023d (573), wait_losses ... reads 00000072 (114)
    unposted_qp_at_line_rate: free_cells ... reads 00000168 (360), wait_losses ... reads 00000038 (56)
    hole_timeout_lowered:     next_msn[62] ... reads 00000000, the same for QPs 78, 94, ..., 254 (qp[3:0] = 14)
    doorbell_inside_group:    desc_requests ... reads 00000008 (8), expected 0000000b (11), 51 failed
    start_msn_sets_producer:  producer[9] at 00004258 reads 00001234
    start_msn_posts_nothing:  producer[44] ... reads 00000004, qp 44 completion 0 placed, host memory outside every predicted block
    page_crossing_bypass:     rrs_host_mux.sv:1100: ... second response to a logged request
    power_on_registers:       free_cells reads 372, core_status 2, wait_losses 863, uncorrectable[11] 155, uncorrectable[1] 265
    power_on_traffic:         free_cells reads 12, cq_count 1 of 7, completion ring holds records of qp 0
    core_reset_remapped_page: free_cells reads 578, wait_losses 1, host memory 0100c400: 00, expected 83
    fault_kept:               xlat_requests reads 3, qp 90 completion 1 status 0x20, expected 0x04

## Results with the mends

The cases were run on the message-unit mends (3d32db0) and on the translation
cache mends (9ec8163), each without the other, with the test changes applied,
and on a merge of the two.

| Case | 0a1924d | message unit 3d32db0 | translation cache 9ec8163 | merged, 3d32db0 and 8c92437 with 9ec8163 |
|---|---|---|---|---|
| nothing_posted_wait_loss | fail | pass (both builds) | fail | pass |
| unposted_qp_at_line_rate | fail | fail (both builds) | fail | fail |
| hole_timeout_lowered | fail | pass (both builds) | fail | pass |
| doorbell_inside_group | fail | pass (both builds) | fail | pass |
| start_msn_sets_producer | fail | pass (both builds) | fail | pass |
| start_msn_posts_nothing | fail | pass (both builds) | fail | pass |
| page_crossing_bypass | fail | fail | pass (both builds) | pass |
| power_on_registers, _2 | fail | fail | pass | pass |
| power_on_traffic | fail | fail | pass | pass |
| core_reset_remapped_page | fail | fail | pass (both builds) | pass |
| fault_kept | fail | fail | pass (both builds) | pass |

The merged trees (3d32db0, then 8c92437, with 9ec8163) were run with `tests/tb/run.sh behav all`, and 29 of 30 cases
passed on each. In the ECP5 build 11 of the 12 new cases passed on the first
of them. The 18 earlier cases pass on the merged
tree and on the tree with only the test changes (behavioural `all`, and the short set in both
builds).

unposted_qp_at_line_rate still fails on every message-unit revision tried.
On 3d32db0 its discards come, but late, and the core holds its lanes back
long enough for each port's receive bridge to drop one frame. The dropped
frames return as message-lost records with one hole on each of the four QPs:

    FAIL 515.650 us: free_cells at 00000024 reads 000001c7 (455) ..., expected 00000240 (576)
    FAIL 516.200 us: wait_losses at 0000090c reads 000000b6 (182) ..., expected 00000104 (260)
    FAIL 517.116 us: drop_overflow[0] at 00101008 reads 00000001 (1) ..., expected 00000000 (0)
    FAIL qp 60 completion 252: 0000000001a181b400000000423c00fc, expected 000000000000000000000002013c00fc

With reads every 10 µs, the first wait loss there comes about 100 µs into the
run, although the QP's first packet reaches its limit at 91 µs, and by
190 µs there are 70 wait losses against about 130 due. On a9dd0c7, before the
change for packets without a record, the same reads showed 8 discards every
20 to 30 µs and no bridge drop.

On 8c92437, which keeps the wait lists in order of arrival, merged with
9ec8163, `behav all` again gives 29 of 30. The bridges drop
nothing and the records are right, but the discards still trail the bound:

    FAIL 515.650 us: free_cells at 00000024 reads 000001ef (495) ..., expected 00000240 (576)
    FAIL 516.200 us: wait_losses at 0000090c reads 000000c0 (192) ..., expected 00000104 (260)
    FAIL counter cq_count at 0000001c: 1030 (status 00), expected 1040

From 100 µs on, the wait losses grow by about 1.3 a microsecond while the QP
parks 1.49 a microsecond, so the backlog grows until the traffic ends. At
280 µs there are 189 wait losses where all 260 are due. The cause was not
traced further.

## Not checked

- The completion ring is read well after the end of a run, so a
  completion that comes late but is correct passes the ring check. The
  timed register reads are what show lateness. On 0a1924d the ring check
  of unposted_qp_at_line_rate passes even though only 844 of the 1,040
  records had been counted by the end.
- power_on_traffic showed no payload byte at an address that no page-table
  entry gives, with seed 3 nor, run by hand, with seeds 4 to 8. Its failures
  were the records, free_cells (12 to 1,018) and the ECC counters. On
  9ec8163 both power-on scenarios pass with seeds 4 to 8 as well.
- The power-on cases say nothing in the ECP5 build, where the plusarg has no
  effect.
- The merged tree was run once, on one pair of revisions. The earlier 18
  cases were not run on it in the ECP5 build.
