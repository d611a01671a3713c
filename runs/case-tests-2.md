# Regression cases for rows U1 and U3 of the message-unit review

Two faults of the message-unit review had no top-level case. Both cases are
written by `tests/cases/make_regression_cases.py` and carry tag regress. Each
was run on main 310835b with the cases added (the RTL is that of main) with
`RRS_OUT=build/tb_cw tests/tb/run.sh behav walk_out_of_order note_head_try`,
and the same with `ecp5`. Times in the tables and text are scenario times.
The testbench prints its own times, which are 226.0 µs later in
walk_out_of_order and 237.6 µs later in note_head_try.

## Cases

| Case | Rule (document, section) | Stimulus | Checked |
|---|---|---|---|
| walk_out_of_order | specification, packet outcomes and completion; design review U1 | QP 5, one-packet messages of 64 to 256 bytes, msns 0 to 16. desc_delay 50 and desc_extra 3,000 cycles, so a request is released 61 µs after its producer write. Group 0 is posted at 1 µs and its packets come at 70 µs. Group 1 is posted at 93.2 µs and is on chip at 154.2 µs. Its msns 9 to 15 end between 117.9 and 120.9 µs, msn 16 ends at 121.9 µs and msn 8 at 132.2 µs, both on port 3. msn 16 is posted at 293.2 µs | at 227.2 µs and 384.2 µs placed 16, wait_losses 1, completions 17, free_cells 576 and next_msn 17 of QP 5. The records and payload against the model, which places msns 0 to 15 and makes msn 16 a wait loss |
| note_head_try | specification, packet outcomes, completion and completion record; design review U3 | hole_timeout 100 µs. QPs 60 to 62 post 136 descriptors each and send nothing, so their slots and all 384 pool entries stay taken. QP 63 has nothing posted. Its msns 0 to 7 are never sent, and msns 8 to 15 are sent one packet each between 40 and 43.5 µs. Its producer write posts msns 0 to 15 at 195.4 µs | at 180.4 µs wait_losses 8, completions 16 and next_msn 16 of QP 63, before the producer write. At 255.4 µs the same, with placed 0, free_cells 576 and next_msn 0 of QPs 60 to 62. The records against the model: msns 0 to 7 message lost, msns 8 to 15 wait loss with discarded 1 |

Both scenarios are decided by the model. In walk_out_of_order group 1 is on
chip 22 µs after msn 8 arrives and 23.7 µs before the earliest wait limit of
the group. msn 8 ends 10.3 µs after msn 16, more than the 8 µs in
which the specification lets frames on different ports be taken in either
order.

## walk_out_of_order fails on main

The case fails in both builds with the same lines.

    FAIL 453.695 us: placed at 00000900 reads 0000000f (15) with status 00, expected 00000010 (16) under mask ffffffff with status 00
    FAIL 454.261 us: wait_losses at 0000090c reads 00000002 (2) with status 00, expected 00000001 (1) under mask ffffffff with status 00
    FAIL host memory 0100ab95: 00, expected dc
    FAIL qp 5 completion 8: 0000010000000000000000d420050008, expected 0000000000000000000000d401050008
    FAIL qp 5: 17 completions in msn order (17 in the ring)

The reads at 384.2 µs fail as those at 227.2 µs, and four host-memory lines
name the payload of msn 8. Its record reads status 0x20 (wait loss) with
discarded 1 where the model gives placed in full. This is the fault of row
U1. The wake of group 1 carries group 2 as its limit, so the walk hands back
msns 9 to 15 and stops at msn 16, and msn 8 stays parked behind it although
its descriptor is on chip. A temporary print in a scratch copy of the
message unit showed the walk at 155.5 µs, msn 16 discarded at its limit at
183.3 µs and msn 8 at 193.2 µs, one wait limit after it arrived.

In a scratch copy whose wake walks hand back every packet, as a floor walk
does, the case passed with 148 passed, 0 failed. That change is no fix and
was not kept. It shows only that the case passes once msn 8 is not held
behind msn 16.

## note_head_try passes on main

The first form of the case, msn 0 alone on QP 63 beside the full pool, left
no note. The message unit gives every msn from the QP's next message to seven
past it a direct slot, posted or not, so msn 0 is counted in its slot and
completes at its limit (133 passed, 0 failed). The slot rule was read from the
RTL, and extra reads in a scratch run showed the record written before the
producer write. A noted message must lie eight
or more msns past the QP's next message when it expires. The second form sent
msn 8 10 µs ahead of msns 0 to 7. Its note was written while msns 3 to 7
still waited, and their completions tried the head (143 passed, 0 failed).

The committed form loses msns 0 to 7, so msns 8 to 15 take all eight notes
at their limits and the hole timeout moves the QP's next message to msn 8 in
one run. The scratch print showed the eight notes taken between 102.6 and
106.7 µs with no free pool block, and written at 151.1 to 153.5 µs, after the
run. Each note write is the expiry of a packet operation, which asks for a
try of the head, so every message completes before the producer write. The
fault of row U3 was therefore not reproduced on main.

With that try removed in a scratch copy, so that a written note asks for no
try, the case fails as row U3 describes.

    FAIL 419.609 us: next_msn[63] at 00004fe0 reads 00000008 (8) with status 00, expected 00000010 (16) under mask ffffffff with status 00
    FAIL 494.581 us: completions at 00000914 reads 00000008 (8) with status 00, expected 00000010 (16) under mask ffffffff with status 00
    FAIL counter cq_count at 0000001c: 8 (status 00), expected 16

## Results

| Tree | walk_out_of_order | note_head_try |
|---|---|---|
| main 310835b, behav | 139 passed, 9 failed | 145 passed, 0 failed |
| main 310835b, ECP5 | 139 passed, 9 failed | 145 passed, 0 failed |
| scratch, wake walks hand back every packet, behav | 148 passed, 0 failed | 145 passed, 0 failed |
| scratch, no try after a note write, behav | not run | 0 passed, 1 failed |

`RRS_OUT=build/tb_regress tests/tb/run.sh behav regress -j 2` gives 39
passed, 1 failed on main with the two cases, walk_out_of_order being the
failure. tb-regress is listed as a known miss until row U1 is mended.
`python3 -m pytest tests/model -q` gives 136 passed.

## Not checked

- Row U3 was not reproduced on main. The case covers a note written when its
  message is already the head, and a note written earlier, in the second
  form, only in a run not kept. Other orders of a note write and a try of
  the head were not searched.
- The scratch copies were checked only with these two cases, and the prints
  are not part of the testbench. No case reads the note table.
- In the first form of note_head_try, desc_requests read 51 after QP 63's
  producer write, where the specification (further rules) gives one request
  for the group of msn 0, which had completed. No case checks it.
- Each case is one stimulus with one seed. The full top-level set (tag all)
  and the ECP5 regression set were not run.
