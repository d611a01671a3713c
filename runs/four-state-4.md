# Four-state run through SDRAM initialization and traffic

The four-state run of runs/four-state-3.md stopped 30 µs after reset. The SDRAM
controller waits 200 µs before its first command, so that run never saw the
SDRAM pins after initialization, nor any output once a frame had arrived.

tests/tb/tb_idle.sv now runs on past the idle window. It waits for SDRAM
initialized over USB, loads host memory into the SDRAM models, configures the
image and sends a traffic case cut from the first three frames of
message_lengths (a zero-length, a one-byte and a 1,024-byte message of one
QP), which the model predicts and tools/scenario2tb.py turns into testbench
files. It then compares the completion records and the 23 predicted blocks of
host memory with the model, counts the SDRAM commands after initialization
and checks the device timing. Control outputs must be known from 1 µs after
lock to the end. The SDRAM data pins must be known too, except in a lane that
the write mask leaves out or that a device model drives during a read, because
the model shows read data as unknown between output hold and access time. The
planted run forces an unknown value on eth_mdc and stops after the idle
window. `make four-state` runs both builds.

## Results on b2a3998

`tests/tb/run_icarus.sh ecp5` and `tests/tb/run_icarus.sh behav` were run side
by side on b2a3998, with the machine's load average near 13. The ECP5 build
passes:

    209.458 us: SDRAM initialized
    278.227 us: 3 of 3 frames sent, 3 of 3 completion records written
    figures: 23 blocks compared, 124 SDRAM commands after initialization
    figures: device writes 69 and 69, reads 14 and 14
    PASS SDRAM device timing (0 and 0 violations)
    PASS control outputs known after reset (0 bad samples)
    PASS inouts never unknown after reset (0 bad samples)
    figures: 80 samples with unknown bytes in masked or device-driven SDRAM lanes
    PASS four-state run through reset, SDRAM initialization and traffic (262 s)
    PASS an unknown value planted on eth_mdc is caught (32 s)
    2 passed, 0 failed

The behavioral build fails. The SDRAM command pins turn unknown at 204.7 µs,
when the controller finishes its initialization, and the address and data
pins follow. The first configuration write that the core must answer gets no
answer:

    204.700 us: control output unknown or floating: 001111111111000000000000000000000001xxxxxxxxxxxxxxxxxxx000000001111
    tb_idle.device_a.violation: 204707.300 ns: error: unknown command
    FAIL configuration write 00000014 answered ff
    FAIL control outputs known after reset (26584 bad samples)
    FAIL four-state run (exit 0), see build/tb/icarus_behav/idle.log
    PASS an unknown value planted on eth_mdc is caught (20 s)
    1 passed, 1 failed

| Build | Icarus build | Run | Simulated | Result |
|---|---|---|---|---|
| ECP5, before (runs/four-state-3.md) | 172 s | under 1.5 min | 35 µs, reset and idle | 2 passed, 0 failed |
| behavioral, before | 248 s | under 1 min | 35 µs, reset and idle | 2 passed, 0 failed |
| ECP5, this run | 136 s | 262 s and 32 s | 278 µs, through traffic | 2 passed, 0 failed |
| behavioral, this run | 178 s | about 140 s and 20 s | 311 µs, stopped at the unanswered write | 1 passed, 1 failed |

A build that passes takes about 7 minutes of one core on the loaded machine,
2 to 3 minutes for the Icarus build and 4 to 5 for the two runs, so the two
builds take about 14 minutes. That is too much to add to a CI that aims at
twenty minutes in all, so the run stays outside CI, as `make four-state`,
which `make release` runs.

## Cause of the failure in the behavioral build

The unknown value starts in the core, not at the pins. Signals were printed
from the elaborated netlist with a second top-level module beside the
testbench:

| Time | Signal | Value |
|---|---|---|
| 4.10 µs | rst_core_n released | 1 |
| 4.44 µs | message unit table clear ends | clearing 0 |
| 4.48 µs | message unit completion push (cr_in_valid) | x |
| 4.50 µs | message unit cq_log2, completion valid (cr_valid) | partly x, x |
| 4.52 µs | host-write channel record_flush, then start and active | x |
| 4.58 µs | host-write valid (hw_valid) | x |
| 4.60 µs | host emulator write-header FIFO write pointer | x |
| 5.0 µs | clk_tx side of that FIFO, burst state w0_busy | x |
| 204.68 µs | SDRAM controller queue of client 0, once ready | x |
| 204.70 µs | SDRAM command pins | x |

The two builds differ only in their memories. The DP16KD model starts with
every word zero, as the device does after configuration, while the
behavioral SRAM, which stands for an ASIC macro, starts unknown. Three cycles
after its table clear, the message unit therefore acts on a word that nothing
has written or cleared, and in the behavioral build it pushes an unknown
completion record and writes an unknown cq_log2. On silicon such a word
holds whatever the SRAM powered up with. The memory that is read was not
traced further.

## Not covered

The traffic case is one QP on one port with three frames, without resets,
stalls or errors. Transmitted ack frames are watched for unknown values but
not checked against a model. The behavioral run stops at the unanswered
configuration write, so it says nothing about traffic in that build. The
memory that the message unit reads before writing was not identified. The
unknown command that the SDRAM models reported at 64 ns in the earlier runs
no longer appears, because the devices now get their clock from lock on.

## Results on 3783563

The run was repeated on 3783563, the tree with the translation-cache set
clear after reset, the message-unit mends and the synchronous clk_tx reset.
Both builds pass, the behavioral one in 141 s and the ECP5 one in 278 s of
wall time:

    209.458 us: SDRAM initialized
    278.227 us: 3 of 3 frames sent, 3 of 3 completion records written
    figures: 23 blocks compared, 124 SDRAM commands after initialization
    PASS control outputs known after reset (0 bad samples)
    PASS four-state run through reset, SDRAM initialization and traffic (141 s)
    2 passed, 0 failed

Which of the merged changes removed the unknown completion write of the
behavioral build was not isolated.

`make four-state` on a2b2c1b, where the two testbenches share their board
and case-file code, passed in both builds as well (139 s and 283 s, 2 passed
and 0 failed in each).

On 8ac5d7c, with the frame stamp, `make four-state` passed in both builds
again (153 s and 216 s, 2 passed and 0 failed in each).
