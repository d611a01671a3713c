import frame_builder as wire
import result_check as check
from scenario_builder import US, Scenario

QP = 6
BANK = QP % 4


def counts(stale=0, duplicate=0, window=0):
    return {"stale": stale, "duplicate": duplicate, "window": window}


def probe(psn, msn=0x0777, length=10):
    return wire.build_frame(QP, psn, msn, 0, length, bytes(length))


def test_duplicate_above_base():
    scenario = Scenario()
    message = scenario.queue(QP).message(2000)
    scenario.send(message.frame(1), 0)
    scenario.send(message.frame(1), 0)
    _, end = scenario.send(message.frame(0), 0)
    result = scenario.run(end + 50 * US)

    assert check.bank_totals(result, BANK) == counts(duplicate=1)
    check.check_completions(result, QP, [check.record_bytes(0, QP, check.PLACED, 2000)])
    check.check_memory(result, scenario.placement(message))


def test_repeat_below_base_is_stale():
    scenario = Scenario()
    message = scenario.queue(QP).message(2000)
    scenario.spray(message)
    scenario.send(message.frame(0), 3)
    _, end = scenario.send(message.frame(1), 3)
    result = scenario.run(end + 50 * US)

    assert check.bank_totals(result, BANK) == counts(stale=2)
    check.check_completions(result, QP, [check.record_bytes(0, QP, check.PLACED, 2000)])
    for other in range(4):
        if other != BANK:
            assert check.bank_totals(result, other) == counts()


def test_packet_after_its_loss_is_stale():
    scenario = Scenario(hole_timeout_us=100)
    queue = scenario.queue(QP)
    message = queue.message(3000)
    scenario.prefill(message)
    before = scenario.untouched(message, [2])
    last = scenario.spray(message, [0, 1])
    _, end = scenario.send(message.frame(2), 2, last + scenario.hole_timeout + 60 * US)
    result = scenario.run(end + 50 * US)

    assert check.bank_totals(result, BANK) == counts(stale=1)
    check.check_completions(result, QP, [
        check.record_bytes(0, QP, check.HOLES, 3000, first_missing=2, holes=1)])
    check.check_memory(result, before)


def test_window_upper_edge():
    scenario = Scenario(hole_timeout_us=100)
    queue = scenario.queue(QP, start_psn=1000)
    queue.skip_message(1023)
    edge = queue.message(100)
    assert edge.first_psn == 1000 + 1023
    scenario.send(edge.frame(0), 0)
    _, last = scenario.send(probe(1000 + 1024, msn=edge.msn + 1), 1)
    result = scenario.run(last + scenario.hole_timeout + 60 * US)

    assert check.bank_totals(result, BANK) == counts(window=1)
    records = check.completions(result, QP)
    assert [r.msn for r in records] == [0, 1]
    assert records[0].raw == check.record_bytes(0, QP, check.MESSAGE_LOST | check.HOLES, 0,
                                                first_missing=1000, holes=1023)
    assert records[1].raw == check.record_bytes(1, QP, check.PLACED, 100)
    check.check_memory(result, scenario.placement(edge))


def test_serial_halves():
    scenario = Scenario()
    message = scenario.queue(QP).message(300)
    scenario.send(probe(1 << 23), 0)
    scenario.send(probe((1 << 23) - 1), 0)
    scenario.send(probe(0xFFFFFF), 0)
    _, end = scenario.send(message.frame(0), 0)
    result = scenario.run(end + 50 * US)

    assert check.bank_totals(result, BANK) == counts(stale=2, window=1)
    check.check_completions(result, QP, [check.record_bytes(0, QP, check.PLACED, 300)])


def test_psn_wraps_at_2_24():
    scenario = Scenario()
    queue = scenario.queue(QP, start_psn=0xFFFFFE)
    message = queue.message(3500)
    assert [message.psn(i) for i in range(4)] == [0xFFFFFE, 0xFFFFFF, 0, 1]
    sprayed = scenario.spray(message, [3, 2, 1, 0])
    scenario.send(message.frame(0), 0, sprayed + 10 * US)
    _, end = scenario.send(message.frame(3), 0)
    result = scenario.run(end + 50 * US)

    assert check.bank_totals(result, BANK) == counts(stale=2)
    check.check_completions(result, QP, [check.record_bytes(0, QP, check.PLACED, 3500)])
    check.check_memory(result, scenario.placement(message))


def test_unaligned_window_accepts_base_plus_1023():
    scenario = Scenario(hole_timeout_us=5000)
    queue = scenario.queue(QP, start_psn=100)
    low = queue.message(924 * 1024)
    high = queue.message(100 * 1024)
    assert (high.first_psn, high.last_psn) == (1024, 1123)
    scenario.spray(high)
    end = scenario.spray(low)
    result = scenario.run(end + 50 * US)

    assert check.bank_totals(result, BANK) == counts()
    check.check_completions(result, QP, [check.record_bytes(0, QP, check.PLACED, low.length),
                                      check.record_bytes(1, QP, check.PLACED, high.length)])
    check.check_memory(result, scenario.placement(high) | scenario.placement(low))


def test_word_reused_two_passes_later():
    """Word 9 of the ring holds PSNs 1,152 to 1,279 in the first pass, 3,200 to
    3,327 in the second and 5,248 to 5,375 in the third."""
    scenario = Scenario(hole_timeout_us=50)
    gap = scenario.hole_timeout + 60 * US
    qp = 12
    queue = scenario.queue(qp, start_psn=1152)
    full = 128 * 1024
    first = queue.message(full)
    long_a = queue.message(1 << 20)
    short_a = queue.message(896 * 1024)
    skipped = queue.skip_message(128)
    single = queue.message(1024)
    long_b = queue.message(1 << 20)
    short_b = queue.message(895 * 1024)
    third = queue.message(full)
    assert (skipped.first_psn, skipped.last_psn) == (3200, 3327)
    assert (third.first_psn, third.last_psn) == (5248, 5375)

    # a sparse message sends its first and last packet and waits out one timeout
    last = scenario.spray(first)
    for message in (long_a, short_a, single, long_b, short_b):
        scenario.idle_until(last + 1 * US)
        last = scenario.spray(message, sorted({0, message.count - 1}))
        last += gap
    scenario.idle_until(last)
    end = scenario.spray(third)
    result = scenario.run(end + 50 * US)

    assert check.bank_totals(result, qp % 4) == counts()
    records = check.completions(result, qp)
    assert [r.msn for r in records] == list(range(8))
    assert records[0].raw == check.record_bytes(0, qp, check.PLACED, full)
    assert records[1].raw == check.record_bytes(1, qp, check.HOLES, 1 << 20, 1281, 1022)
    assert records[2].raw == check.record_bytes(2, qp, check.HOLES, 896 * 1024, 2305, 894)
    assert records[3].raw == check.record_bytes(3, qp, check.MESSAGE_LOST | check.HOLES, 0,
                                                3200, 128)
    assert records[4].raw == check.record_bytes(4, qp, check.PLACED, 1024)
    assert records[5].raw == check.record_bytes(5, qp, check.HOLES, 1 << 20, 3330, 1022)
    assert records[6].raw == check.record_bytes(6, qp, check.HOLES, 895 * 1024, 4354, 893)
    assert records[7].raw == check.record_bytes(7, qp, check.PLACED, full)
    check.check_memory(result, scenario.placement(third) | scenario.placement(first))
