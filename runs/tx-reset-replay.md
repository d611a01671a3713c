# Requests replayed after a clk_tx reset

## Fault

Top-level case minimum_frames_tx resets the clk_tx domain in mid-traffic. The
host emulator then drops the descriptor and translation requests it holds, as
the specification requires, but the core kept no copy of a request once the
emulator had taken it, so those requests were never sent again. QP 27 stopped
at msn 40 waiting for descriptor group 5, and QP 20 lost two packets to the
wait limit.

Two checks were added to tb_top. The requests still open at `sdram_replay`
must come out again unchanged and in their order before any new request, and
every request must be answered by the end of the case. On the unfixed RTL the
case failed with 400 checks passed and 25 failed:

    284.860 us: translation request tag 614 (0000a040000010199) sent with 4 requests still to replay, first translation request tag 444 (0000a04000001016f)
    figures: free_cells 576 placed 242 length_errors 0 faults 0 wait_losses 18 data_errors 0 completions 269 ...
    FAIL counter cq_count at 0000001c: 269 (status 00), expected 320
    FAIL qp 27: 91 completions in msn order (40 in the ring)
    figures: 0 requests sent again after sdram_replay
    FAIL requests open at sdram_replay sent again in order before new ones

## Fix

The descriptor and translation requests now pass through `rrs_host_mux`,
which keeps each one in a 512-entry log in issue order until its response is
complete and sends the open ones again, oldest first, after `sdram_replay`
and before any new request. A full log whose oldest request is still open
moves that request to the newest end, so that one late QP does not stop the
requests of the others.

A first version marked each answered slot in 512 flip-flops with three write
ports, which more than doubled the size of the mux. The log now finds a slot
from the request tag through a position table (a block RAM for the 2,048
translation tags and LUT RAM for the 64 descriptor tags). Each slot has one
answer bit per response kind in LUT RAM. A slot is open while the two bits
together equal the lap bit of its log position, and a response or a turn of
the log flips one bit. A new request therefore writes no answer bit, and the
bits are cleared in the first 128 cycles after reset, during which no request
is taken.

## Results

Out-of-context synthesis of `rrs_host_mux` alone:

    yosys -p "read_slang rtl/core/rrs_pkg.sv rtl/lib/*.sv rtl/wrap/ecp5/*.sv rtl/core/rrs_host_mux.sv \
      --top rrs_host_mux; synth_ecp5 -nowidelut -nodsp; stat"

| Version | LUT4 | Carry | LUT RAM | FF | EBR |
|---|---|---|---|---|---|
| without a request log | 2,421 | 177 | 137 | 771 | 5 |
| log with answer flip-flops | 5,682 | 192 | 149 | 1,404 | 8 |
| log with answer bits in LUT RAM | 2,847 | 196 | 181 | 901 | 8 |

The log adds 426 LUT4, 19 carry cells, 44 LUT RAM blocks, 130 flip-flops and
3 block RAMs. Two block RAMs hold the 512 logged requests of 67 bits and one
holds the translation positions (2,048 x 9). A log in a single block RAM is
not possible. Even with the bits that are always zero left out, a descriptor
request needs 48 bits and a translation request 53, and the 384 requests that
the emulator can hold then need at least 384 x 48 = 18,432 bits, which is the
whole block before any position is kept.

| Run | Result |
|---|---|
| tests/tb/run.sh behav minimum_frames_tx, unfixed RTL | 400 passed, 25 failed |
| tests/tb/run.sh behav minimum_frames_tx | 425 passed, 0 failed, 7 requests sent again |
| tests/tb/run.sh behav short -j 3 | 5 passed, 0 failed |
| tests/tb/run.sh ecp5 short -j 3 | 5 passed, 0 failed |
| tests/tb/run.sh behav all -j 2 | 18 passed, 0 failed |
| tests/unit/place/run.sh | 150 passed, 0 failed, planted faults caught |
| tests/unit/core/run.sh all | 19 passed, 0 failed |
| tests/tb/run_icarus.sh behav | 2 passed, 0 failed |
| tools/lint.sh | clean |

The full-log turn does not happen in these cases, because fewer than 512
requests are ever in the log. To exercise it, minimum_frames_tx and resets
were also run on a copy of the tree with `LOG_ENTRIES` set to 32 and to 16,
and with 16 entries also minimum_frames with three clk_tx resets and
late_translations with one and with three. All passed. With 16 entries the log
turned 16 times in minimum_frames_tx and 32 times with three resets, but no
turn met a response in the same cycle and no answered entry was skipped in a
replay, so those two paths are not covered by the top-level cases.

Not run: the ECP5-wrapper four-state run and placement and routing of the
mux out of context.
