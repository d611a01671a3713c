# Regression cases for the wait-loss record, the MDC period and a set-memory double error

Three faults had no top-level case. Two cases were added to the regression
set of the top-level testbench, written by `tests/cases/make_regression_cases.py`
with tag regress, and the MDIO PHY model was made stricter so that the
existing MDIO cases cover the third. Each was run with `tests/tb/run.sh behav
CASE` and `tests/tb/run.sh ecp5 CASE`.

## Cases

| Case | Rule (document, section) | Stimulus | Checked |
|---|---|---|---|
| wait_loss_record | specification, packet outcomes, completion and completion record | wait_limit 70 µs, desc_delay 250 and xlat_delay 2,000 cycles. QPs 60 to 63 send one-packet messages of 0 to 2 bytes in turn, minimum frames back to back on four ports, 260 packets a QP. QPs 60 to 62 keep the pool full of unused descriptors, and QP 63 has nothing posted until 98 µs after its last frame | every record against the model, which gives each of QP 63's messages status 0x20, discarded 1, holes 0 and first_missing 0. At 88 µs after the last frame free_cells 576, wait_losses 260, placed 780, completions 1,040 and next_msn start + 260 on every QP, before QP 63's producer write. The same 70 µs later |
| xcache_double_error | registers, ECC and core global; specification, packet outcomes, translation cache and completion | xlat_delay 2,000 cycles, QP 21 with six one-packet messages of 300 to 900 bytes, each in its own page, posted when the QP is enabled. inject of memory 11 written with 2 at 60 µs, after the fills of the two prefetched pages. The third message's packet at 63 µs, the fourth at 68 µs, then the first, second, fifth and sixth 2 µs apart | at 150 µs free_cells 576, wait_losses 1 and next_msn start + 6. 400 µs after the last frame the same, with completions 6, placed 5, core_status 2 and uncorrectable of memory 11 at 1. The records and payload against the model, which makes the third message's packet a wait loss |
| MDIO cases (mdio_write_read, mdio_command_while_busy, core_reset_system_registers, tx_usb_reset_system_registers) | IEEE 802.3 clause 22 (22.2.2.13); rates, local oscillator tolerance | unchanged | the MDIO PHY model requires period × (1 − 100e-6) ≥ 400 ns and high and low times × (1 − 100e-6) ≥ 160 ns, measured at the testbench's clock |

The model counts every posted descriptor as on chip from its producer write, so
wait_loss_record with all 261 messages of QPs 60 to 62 posted at the start is
undecided (descriptors on chip exceed 8 per QP and the pool). Each of those
QPs therefore posts 136 messages (its 8 slots and a third of the 384 pool
entries) at 1 µs and one more message in the first microsecond after the
model completes one. The RTL completes later than the model, so the next
descriptor is already posted whenever an entry frees, as it would be with all
of them posted at once. The case then fails as the fault was first seen.

QP 63's records are due once its packets are wait losses, because a message
completes when its PSNs are below B and its received packets have outcomes,
and no descriptor is needed for that. The case reads next_msn of QP 63 before
its producer write, and the producer write must change none of the records.

The model has no set memory and sees no register_writes, so
xcache_double_error names the third message's frame in the scenario key
lost_ways, and the model makes that packet a wait loss. A model without the
key ignores it and places the packet when its fill comes, 40 µs after the
miss. The specification makes the packet a wait loss once every translation
requested for a way before the error has returned, which is by about 120 µs
here, and a timed event comes at most 12 µs after its deadline. Hence the
reads at 150 µs.

The MDIO PHY model compares each period inside a frame with the period of the
frame's start bit, not with 400 ns, so a master slower than 2.5 MHz passes if
its clock is steady within a frame. Its check (tb-mdio-model) now drives a
440 ns MDC and has three more bad stations at the bare clause minimum (period
400 ns, high 160 ns, low 160 ns) and two good ones just above it (period
400.1 ns, high 160.02 ns). It gives 24 passed, 0 failed. With the earlier
model the new check gives 16 passed, 8 failed, among them

    FAIL MDC period 400 ns: 0 model errors, some expected

## Failures on 75d664a

Every case fails in both builds with the same lines.

    wait_loss_record:
    FAIL qp 63 completion 16: 00000000001fdf5b00000000403f0010, expected 000001000000000000000000203f0010
    FAIL qp 63: 260 completions in msn order (260 in the ring)

    xcache_double_error:
    FAIL 376.472 us: free_cells at 00000024 reads 0000023e (574) with status 00, expected 00000240 (576) under mask ffffffff with status 00
    FAIL 377.038 us: wait_losses at 0000090c reads 00000000 (0) with status 00, expected 00000001 (1) under mask ffffffff with status 00
    FAIL 708.448 us: completions at 00000914 reads 00000002 (2) with status 00, expected 00000006 (6) under mask ffffffff with status 00
    FAIL 708.998 us: next_msn[21] at 00004560 reads 00000002 (2) with status 00, expected 00000006 (6) under mask ffffffff with status 00
    FAIL qp 21 completion 2: 00000000000000000000000000000000, expected 00000000000000000000019701150002

    mdio_write_read:
    227.620 us: mdio: error: MDC period of 400.000 ns
    FAIL MDIO frame format and MDC and MDIO timing at the PHY (448 errors)

In wait_loss_record the reads at 88 µs pass, so QP 63's records are written
on time. Its first wrong record is that of msn 16 (start_msn is 0), which
reads message lost (0x40) with holes 0, first_missing 0x1fdf5b (the packet's
PSN) and discarded 0. The testbench shows only the first wrong record of a
QP. In xcache_double_error core_status and the
uncorrectable count read as expected, and the third message's payload and the
records of msns 2 to 5 are missing. The model of 75d664a does not know
lost_ways, so there it expects the third message placed. The first version of
the case (284252d), without lost_ways and the reads at 150 µs, failed with
125 passed and 15 failed in both builds. power_on_reset_values sends no MDIO
frame and passes.

| Case | behav | ECP5 |
|---|---|---|
| wait_loss_record | 726 passed, 1 failed | 726 passed, 1 failed |
| xcache_double_error | 126 passed, 19 failed | 126 passed, 19 failed |
| mdio_write_read | 99 passed, 1 failed | 99 passed, 1 failed |
| mdio_command_while_busy | 83 passed, 1 failed | 83 passed, 1 failed |
| core_reset_system_registers | 171 passed, 1 failed | 171 passed, 1 failed |
| tx_usb_reset_system_registers | 251 passed, 1 failed | 251 passed, 1 failed |

On 48e0e44, which has the MDC at clk_core / 22, with these test changes,
`tests/tb/run.sh behav regress -j 2` gives 36 passed, 2 failed. The four MDIO
cases pass, and the two failures are wait_loss_record and
xcache_double_error with the lines above. The MDIO model's check gives 24
passed, 0 failed there too. tb-regress is listed as a known miss until both
mends are in.

## Results with the mends

Each mend commit was merged with the test changes in a scratch tree and the
cases run there. The message-unit mend of the record is 46bcc4d (an expired
packet without an entry leaves a note, so its message still reports the wait
loss), carried by 1e82cef and aa67b82. The translation-cache mend is 585773b
with the model key of f894110, carried by 335fdcc, 7c1eed5 and 05f3fe6. The
MDC mend is 9514b50, carried by 48e0e44 and merged into this branch.

| Tree | wait_loss_record | xcache_double_error | four MDIO cases |
|---|---|---|---|
| 75d664a | fail, both builds | fail, both builds | fail, both builds |
| 48e0e44 | fail, behav | fail, behav | pass, both builds |
| xcache-sets 335fdcc | fail, behav | pass, both builds | mdio_write_read passes, behav |
| xcache-sets 05f3fe6 | fail, behav | pass, behav | not run |
| msgunit-rate fd3d0b9 | fail, behav | fail, behav | not run |
| msgunit-rate 1e82cef | pass, both builds | fail, behav | mdio_write_read passes, behav |
| msgunit-rate aa67b82 | pass, behav | fail, behav | not run |
| 1e82cef merged with 7c1eed5 | pass, both builds | pass, both builds | pass, both builds |
| aa67b82 merged with 05f3fe6 | pass, both builds | pass, both builds | pass, both builds |
| main 3806d8f, translation-cache mends merged | fail, behav | pass, behav | not run |
| msgunit-rate 44e2348 merged with 3806d8f | pass, both builds | pass, both builds | pass, both builds |

On the three merges of the two mends with the test changes,
`tests/tb/run.sh behav regress -j 2` gives 38 passed, 0 failed. On this
branch after main was merged at 346890f, tb-regress gave 36 passed, 2 failed
(the two new cases) and was reported as the listed known miss, and
tb-mdio-model gave 24 passed, 0 failed. With the translation-cache mends on
main, only wait_loss_record keeps tb-regress a known miss.

## Not checked

- wait_loss_record was not run with all 261 messages posted at the start,
  because the model cannot decide that stimulus. Its failure on 75d664a is
  the one first seen with it.
- The testbench prints only the first wrong record of a QP, so the number of
  message-lost records of QP 63 on 75d664a was not counted.
- The discard time in xcache_double_error is bounded only by the reads at
  150 µs. A model without the lost_ways key expects the packet placed.
- The MDIO model no longer compares the period with the nominal MDC of the
  Registers document. It checks the clause-22 minimum with the oscillator
  margin and a steady period inside a frame. No case ran with +osc_ppm.
- Each case is one stimulus, and no other seed was run. The full top-level
  set (tag all) and the ECP5 regression set were not run on the merges.
- While tb-regress is listed as a known miss, a new failure of any other
  regression case does not fail CI.
