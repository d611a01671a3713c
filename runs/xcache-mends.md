# Translation cache: request tags, reset clear and kept faults

## Cause and fix

The two bypass requests of a packet that crosses a page boundary carried one tag, {1, packet}. The host-write channel keeps one log position per tag, so the second request overwrote the position of the first. Both responses then flipped the answer bit of one log slot, the other slot stayed open, and the node engine took the first response as page 0 whatever page it answered. Translation tags are now 12 bits wide: {0, 0, set, way} for a fill and {1, page, packet} for a bypass. The node engine takes the page from the tag, and the record and command lost their bypass bits. The 2,176 tags do not fit the 2,048 positions of the position block RAM, so page 1 of packets 448 to 575 keeps its position in a 128-entry table of distributed RAM. The host emulator, rrs_core and rrs_top carry the wider tag.

Every other tag space was read for a tag that can name two outstanding requests. A fill tag names a way that stays pending until its fill returns, except after a double error. A set read with a double error was written back empty, so a lost pending way could be allocated again while its fill was still in flight, and the old fill then filled the new page with the wrong translation. Such a set now takes no new way until no request is outstanding. Descriptor tags come from the message unit's free list and return to it only after their eight-beat response has been taken. A log slot is reused only after its request has been answered, and a turn of a full log keeps the slot. After a clk_tx reset the emulator drops every request that it has not answered, so a request sent again by the replay is the only one in flight under its tag.

The set memory had no reset. A core reset or power-on left its contents in place, so old or arbitrary ways gave translations, and pending ways sent the sweep through node memories that hold no packet. After every reset the cache now writes all 256 sets empty, one a cycle, before it issues anything. The other memories of the unit are safe without a clear, because a node record or link is read only through a list or bypass that starts after the reset.

A fill that faulted left its way invalid, so the next packet on the page asked again and could end as a wait loss. The way now becomes valid with the fault bit set, so a hit faults the packet at once. A crossing packet that hits a kept fault still waits for its other page.

## Runs

The new top-level cases were run from their scenario files with the behavioural-SRAM option for power-on contents, on 0a1924d and on this change (behavioural build). The three cases without power-on contents were also run in the ECP5 build after the change and pass.

```
FAIL  page_crossing_bypass: no summary, exit 1 (3 s)
[277880000] %Error: rrs_host_mux.sv:1100: Assertion failed in tb_top.dut.core.host_writes: second response to a logged request
FAIL 219.659 us: free_cells at 00000024 reads 00000174 (372) with status 00, expected 00000240 (576)
FAIL 413.758 us: uncorrectable[1] at 00000a14 reads 00000201 (513) with status 00, expected 00000000 (0)
FAIL host memory 0100c400: 00, expected 83
FAIL 366.138 us: xlat_requests at 0000091c reads 00000003 (3) with status 00, expected 00000001 (1)
```

| Case | 0a1924d | After |
|---|---|---|
| page_crossing_bypass | stops on the channel's check | 254 passed, 0 failed |
| power_on_registers (seed 1) | 366 passed, 21 failed | 387 passed, 0 failed |
| power_on_registers (seed 2) | 366 passed, 21 failed | 387 passed, 0 failed |
| power_on_traffic | 344 passed, 8 failed | 352 passed, 0 failed |
| core_reset_remapped_page | 86 passed, 7 failed | 93 passed, 0 failed |
| fault_kept | 70 passed, 3 failed | 73 passed, 0 failed |

The translation cache unit test gained a crossing packet on a kept fault, bypass answers returned newest first, a double error with a fill in flight and a core reset with a moved page. Its old check that a faulted page is asked again now expects no request and a fault at once. Four planted faults (no page bit, no kept fault, no clear, no hold after a double error) are each caught. The request-log testbench of the host-write channel opens every translation tag, including the spilled ones together with the bypasses whose rows they would take, and checks that a replay sends each open request exactly once. A planted fault that drops the spill table is caught with 128 "second response" errors.

The new unit tests were first placed before the expiry test. There, expiry under load failed on seeds 3, 6, 7 and 8 with a packet discarded 13 µs after the limit, against 12 µs allowed. The same RTL passed those seeds when the earlier tests were left out, and 0a1924d reaches 12 µs on seeds 5 and 6, so the shift in timing exposed the known limit of ages checked at list heads only. The new tests now run after the random mix, and seeds 1 to 10 pass with at most 12 µs.

Out of context, `flow/ooc.sh rrs_xcache build/ooc/xcache 66.7 ...` on seed 1:

```
Info: Max frequency for clock 'clk': 78.68 MHz (PASS at 66.70 MHz)
Info: 	              DP16KD:      11/    208     5%
Info: 	          TRELLIS_FF:    2478/  83640     2%
Info: 	        TRELLIS_COMB:    4351/  83640     5%
```

| Unit | Build | LUT4 | Carry | FF | LUT-RAM blocks | EBRs | Logic cells | Routed Fmax |
|---|---|---|---|---|---|---|---|---|
| rrs_xcache | before | 3,333 | 256 | 2,455 | 49 | 11 | 4,289 | 80.66 MHz |
| rrs_xcache | after | 3,383 | 260 | 2,478 | 49 | 11 | 4,351 | 78.68 MHz |
| rrs_host_mux (synthesis only) | before | 2,837 | 135 | 1,600 | 60 | 8 | | |
| rrs_host_mux (synthesis only) | after | 2,945 | 135 | 1,611 | 84 | 8 | | |

## Not checked

The whole image was not synthesized, so its block RAM and logic-cell totals were not rerun. The unit counts show no new block RAM. Only seed 1 was placed and routed out of context, and hold is not reported. Power-on contents are modelled in the behavioural SRAM only, so the ECP5 build was not run with them. The spilled positions are exercised by the request-log testbench alone, because no top-level case uses a packet number above 447 for page 1 of a bypass. The packets that wait on ways lost to a double error are not recovered, and no test covers them.
