# Set pipeline model

`formal/murphi/xcache_sets.m` is the set pipeline of the translation cache as
built on 2331efc, cycle by cycle: issue, two read cycles, compare, update and
write, with the forward from the write stage two cycles behind, the stalls at
one and at three to five cycles behind, the sweep, scan and unlink, the node
engine's records and wait lists, fills and bypass responses in any order, and
the error epoch with its pass over the records. It was checked with rumur
2025.02.02, the generated C compiled with `-O2 -mcx16` and run on three
threads. With every cut off the model does not finish in five minutes, so
`make model` runs it in eight parts.

    make -f formal/murphi/Makefile.inc model
    xcache_sets: 4602663 states, 9561367 rules fired in 37s. (37 s wall)
    pass
    xcache_sets ERRORS=2 LATES=0 SKIP=PKTS: 12303795 states, 22454351 rules fired in 82s. (82 s wall)
    pass

## Model

| Part | Model |
| --- | --- |
| sets | 2 sets of 2 ways; pages 0, 2 and 3 map to set 0 and page 1 to set 1 |
| traffic | packet 0 on page 0, packet 1 crossing from page 0 into page 1, packet 2 on page 2, which faults, and one prefetch of page 3; each job enters the job register in any order and at any cycle in which the register is free |
| set word | per way its state, page, epoch, prefetch bit and list head and tail while pending, or its translation once filled |
| set pipeline | issue order as built: second page of a crossing job, unlink, response, orphan pass, a job or prefetch two cycles behind an op on its set, then sweep, job and prefetch; a crossing job issues only if its second page can issue in the next cycle |
| sweep | sets in turn, with a resweep queue of 3 that drops a push when full; whether the sweep takes a slot that a job or prefetch wants is a free choice in every cycle |
| node engine | one command queue in order; a record per packet (pages needed, pages on a bypass, epoch, expired, fault) and a link per page; place, park, walk, bypass result, scan (limit 4), expiry and the pass over the records |
| requests | the host answers any request in flight at any time; answers queue in arrival order and are taken from the head only |
| wait limit | a packet may pass its limit at any time after its job arrives, at most `LATES` packets a run |
| double error | at most `ERRORS`, on any op that takes a set word at its compare stage, from the memory or forwarded |

One rule is one clock cycle, and the arrival of a job, a prefetch or a
response and a packet passing its limit are rules of their own between two
cycles. Within a cycle the stages are worked from the back: issue decision,
compare, node engine, update, and the write of the word that the write stage
holds at the end of the cycle. The memory is read at issue and its word is
carried to the compare stage, so an op that reads two cycles behind an op on
its set without the forward gets the word without that op's update, as the
RTL would. A read in the cycle of a write to its set is an error, as in the
behavioral SRAM.

The sweep issues only while a wait list of the memory, or of the word in the
write stage, starts with a packet past its limit, because any other sweep
would find nothing. Once every packet has ended and nothing is in flight the
run starts again, so a state that leads nowhere else is a deadlock, and a
packet parked for good leaves such a state because nothing then changes.

Every stall and bypass of the set pipeline is behind a constant, and the
cuts are constants too:

| Constant | As built | Meaning |
| --- | --- | --- |
| `STALL` | true | an op waits one and three to five cycles behind an op on its set |
| `TWO_BEHIND` | true | an op may issue two cycles behind; false gives the rule of main, no op between issue and write-back |
| `FORWARD` | true | an op two cycles behind takes the word of the write stage |
| `WINDOW_FIRST` | true | a job or prefetch two cycles behind goes ahead of the sweep |
| `FILL_WAITS_FOR_SWEEP` | true | a fill waits while a sweep of its set is in flight |
| `FILL_WAITS_FOR_SCAN` | true | a fill waits while a scan of its way is in the node engine |
| `RESCAN` | true | an unlink whose list gained nodes since its scan scans again |
| `HOLD_LOST_SETS` | true | a set lost to a double error takes no way until the pass |
| `ORPHAN_PASS` | true | the pass over the records once the old fills are in |
| `ERRORS`, `LATES` | 1, 1 | double errors and late packets a run |
| `SKIP` | 0 | a packet that never comes, `PKTS` for none |
| `ENGINE_WAITS` | false | the node engine may leave a command queued for any number of cycles |
| `REUSE` | false | packet 0 may come again as a new packet on page 2 once it has left |

## Checks

| Check | Made |
| --- | --- |
| ownership: no page holds two ways of its set | every state |
| ownership: no second fill or bypass request under a tag that is in flight | at each request |
| ownership: a fill that finds its way pending finds it pending for the fill's own page | at each fill |
| fills counted: a fill has an allocation, and no more old fills come than were outstanding at the error | at each fill |
| data: a placed packet carries the translation of each of its own pages and has no faulting page; a fault only for a packet with a faulting page; a wait loss only for a packet past its limit or after a double error | when the packet ends |
| a packet ends once, and a page result or expiry reaches only a packet that still waits for that page | at each visit |
| lists: a walk, scan or expiry follows only next links that were written, and a walk ends at its tail | at each step |
| set reads: no read in the cycle of a write to its set | every cycle |
| no way is left pending at the end of a run | when every packet has ended |
| every packet ends (placed, fault or wait loss) | deadlock detection |

## Runs

All runs are `formal/murphi/run.sh formal/murphi/xcache_sets.m DIR` with the
settings shown, on the model of 7e68dc5 (RTL 2331efc).

| Part | Settings | States | Rules fired | Time | Result |
| --- | --- | --- | --- | --- | --- |
| sets-error-late | none (packets 1 and 2, one error, one late) | 4,602,663 | 9,561,367 | 37 s | pass |
| sets-late | `ERRORS=0 SKIP=PKTS` | 5,219,212 | 12,104,953 | 42 s | pass |
| sets-error | `LATES=0 SKIP=PKTS` | 3,095,261 | 5,630,598 | 20 s | pass |
| sets-error-appends | `SKIP=2` | 2,383,986 | 5,010,065 | 17 s | pass |
| sets-two-errors | `ERRORS=2 LATES=0 SKIP=PKTS` | 12,303,795 | 22,454,351 | 82 s | pass |
| sets-engine-error | `ENGINE_WAITS=true LATES=0` | 715,917 | 1,755,274 | 7 s | pass |
| sets-engine-late | `ENGINE_WAITS=true ERRORS=0` | 2,922,268 | 10,129,924 | 36 s | pass |
| sets-reuse | `REUSE=true ERRORS=0 SKIP=2` | 1,196,279 | 2,829,389 | 9 s | pass |

Planted, each repeated by `make -f formal/murphi/Makefile.inc model-planted`,
which passes only if the model stops on the error named:

| Settings | States | Time | Result |
| --- | --- | --- | --- |
| `FORWARD=false` | 3,174 | 0 s | two fills in flight under one tag |
| `STALL=false` | 444 | 0 s | set read in the cycle it is written |
| `RESCAN=false ERRORS=0 SKIP=PKTS` | 2,910,204 | 67 s | deadlock |
| `HOLD_LOST_SETS=false LATES=0 SKIP=PKTS` | 4,857 | 0 s | two fills in flight under one tag |
| `ORPHAN_PASS=false LATES=0 SKIP=PKTS` | 910,995 | 13 s | deadlock |

The planted runs use one thread, because with three the first error found
varies (`STALL=false` stopped on "two fills in flight under one tag" in one
of six runs).

Every other error of the model was seen once in a copy with one line changed
by hand, on one thread with `ERRORS=0 LATES=0 SKIP=PKTS` unless noted. These
copies are not kept.

| Line changed | Error |
| --- | --- |
| a hit returns the translation of page 1 | packet placed with the translation of another page |
| a page fault is not kept in the record | packet placed although a page of it faults |
| every visited page counts as a fault | packet faulted although its pages translate |
| every visit counts as late | wait loss of a packet that is neither late nor on a lost way |
| a hit on a pending way is missed | no page holds two ways of its set |
| the host answers a fill with the next page | fill applied to a way pending for another page |
| a lookup's request names the other way | two fills in flight under one tag |
| a park writes no need bits | page result applied to a packet that does not wait for it |
| a park writes no next link | list followed through a link never written |
| a park writes no result for a hit page | packet placed without the result of its other page |
| a place command finishes its packet twice | packet ends twice |
| a prefetch sends no request | way left pending with no fill in flight |
| an allocation is not counted | fill without an allocation |
| no old fills counted at the error (`LATES=0 SKIP=PKTS`) | more fills of old ways than were outstanding |

Other settings, run once with `formal/murphi/run.sh` or its commands by hand:

| Settings | States | Time | Result |
| --- | --- | --- | --- |
| `TWO_BEHIND=false` | 2,731,401 | 21 s | pass |
| `FILL_WAITS_FOR_SWEEP=false` | 7,591,105 | 57 s | pass |
| `FILL_WAITS_FOR_SCAN=false` | 5,104,604 | 40 s | pass |
| `FILL_WAITS_FOR_SWEEP=false FILL_WAITS_FOR_SCAN=false ERRORS=0 SKIP=PKTS` | 9,750,233 | 77 s | pass |
| both fill stalls off, `REUSE=true ENGINE_WAITS=true ERRORS=0 SKIP=2` (on e175e1d) | 20,076,401 | 235 s | pass |
| `WINDOW_FIRST=false` | 4,602,663 | 36 s | pass, the same states as built |
| `ENGINE_WAITS=true`, on an earlier version without the forwarded error | 21,748,787 | 241 s | pass |
| `ENGINE_WAITS=true LATES=0 SKIP=PKTS`, on the same earlier version | 25,230,855 | 194 s | pass |
| `SKIP=PKTS`, and `ENGINE_WAITS=true ERRORS=0 SKIP=PKTS`, on earlier versions | not finished | 300 s | cut off |

## Findings and decisions

The model found no fault of the RTL. At this size every packet ends, with its
own translations when placed, and no way, tag or list is taken twice, with
the forward, with a double error on any op including a forwarded one, with
two errors in two sets, with a scan that meets appended nodes and with a
freed packet number that comes back.

Without the forward, an op two cycles behind an allocation in its set reads
the word without it and allocates the same way for another page, so two
fills are in flight under one tag (the case behind the hazard rule of the
set pipeline). Without the hold of a lost set, a new way takes the tag of a
lost way whose fill is still in flight, with the same error. Without the
pass, the packets of a lost list are never freed, and without the rescan the
nodes appended during a scan are dropped from their list, and both show as a
deadlock.

The two stalls of a fill, behind a sweep of its set and behind a scan of its
way, were not needed by any check here, also with a slow node engine and a
reused packet number. The node engine takes its commands in order, so a scan
started before a fill ends before that fill's walk starts. An unlink goes
ahead of every response and job, and an unlink that finds its way no longer
pending does nothing. Both stalls are reached in the model (a copy that stops
where a fill waits behind a scan stopped after 2,548 states, and behind a
sweep after 296). They were left in the RTL, since the model leaves out the
node engine's cycles and its link write port, which the response queue
shares.

The window rule for jobs and prefetches is a rate rule. Because the model
lets the sweep take or leave any slot, the rule changes no reachable state,
and it is not checked here. The rule of main (`TWO_BEHIND=false`) passes as
well.

| Point | Decision in the model |
| --- | --- |
| sweeps that find no expired head | not issued, so that a packet parked for good ends the run as a deadlock |
| the sweep's share of the slots | a free choice in every cycle, which covers the two of three slots that the RTL gives it |
| lateness | a flag per packet that may be set at any time after its job arrives; stamps and their wrap are not modeled |
| node engine | one command per cycle, or with `ENGINE_WAITS` after any number of cycles, each command done whole |
| where a double error strikes | at the compare stage of any op that takes a set word |

## Not covered

The model holds three packets, four pages, two sets of two ways and one
prefetch, and the full model with every cut off (all three packets, a late
packet, a double error and a slow node engine) did not finish in 300 s, so
those four together are covered only in the parts above. Two errors were run
without late packets and with the fast node engine. The node engine does a
command in one step, so its visits of three cycles, the stall of its link
writes by the response queue and the scan reading records over many cycles
are not modeled, and its outputs are always taken. The queues are deep enough
for the model, so the room and credit checks of the issue stage, the request
queue and the response rows are left out. The recent-prefetch list, single
errors, the clearing after reset, the wait-limit stamps and the scan limit of
16 are not modeled. Only page 2 faults and only packet 2 uses it, so a hit on
a kept fault by a later packet is not covered. Packet numbers come again only
for packet 0, once. A packet that waits on a bypass response is freed only
when the response comes, which the model always sends, so the weakness that
such a packet outlives its wait limit is not checked.
