# Message unit: prefetches credited instead of dropped, and the reclaim mark

## Cause

A prefetch request that found the message unit's eight-entry request queue
full was dropped, and so was a fill's prefetch that found the prefetch queue
without room. In rate_slow_translations four pages of the slow QPs were then
asked for only when their own packets arrived, and their 110 µs answers came
past the wait limit (runs/rates-5.md). A QP whose pool entries were reclaimed
fetched them again as soon as an entry freed, so in the existing case
pool_reclaim the idle QP gave up 603 entries, more than the pool holds.

## Mend

Packet and replay operations issue only while the prefetch request queue has
room for them and the two operations ahead, and prefetch operations only with
that room in the prefetch queue. Both queues grew from 8 to 16 entries. The
rewind of a reclaimed QP sets a mark, and while it is set and the QP has no
packet waiting the QP fetches into its direct slots only. A park of the QP and
an enable clear it.

A first version also held fills for room in the prefetch queue. With it, in
rate_minimum_frames, fills waited for prefetch room in 20,447 cycles with
queues of eight and 15,084 with sixteen, descriptor answers were taken up to
4.98 µs late and 23 packets were wait losses with queues of eight. Probe
counters in a scratch copy put the limit in the translation cache, whose sweep
took two of every three slots. Reading the host emulator also showed a cycle:
a held fill stops descriptor answers, the emulator's one release queue then
stops translation answers behind them, and the cache's request queue cannot
drain. The merged design lets fills go without room (runs/msgunit-block-lists.md).

## Results

`tests/unit/msgunit/run.sh`, both builds, seeds 1 to 8:

| Case | before (9a4c6dd) | after |
|---|---|---|
| prefetch_burst (new) | fails on every seed: "156 of 168 prefetches missing after 144 packets" | passes |
| reclaim_once (new) | fails on every seed: "the idle qp fetched into the pool 54 to 69 times after it was reclaimed" | passes, no pool fetch |
| pool_reclaim, entries taken from the idle QP (seed 1) | 603 | 427 |
| whole suite | 16 of 16 runs, 22 cases each | 16 of 16 runs, 24 cases each, planted reference error caught |

The simulation checks that a push into either prefetch queue never meets a
full queue were seen to fire in scratch copies with the credit raised by one
and with the fill's gate removed.

## Not run

The cycle through the emulator's release queue was found by reading and was
not run, because the model refuses a scenario with more than 384 emulator
requests.
