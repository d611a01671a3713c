import rrsmodel

import result_check as check
from host_builder import PageTables
from scenario_builder import US, Scenario

QP = 9
VA = 0x2000_0400


def lost_first_psn(scenario, queue):
    """A lost message 0 and a zero-length message 1 that arrives."""
    queue.skip_message(1)
    message = queue.message(0)
    _, end = scenario.send(message.frame(0), 0)
    return end


def test_lower_hole_timeout_takes_the_hole_at_the_next_visit():
    scenario = Scenario(hole_timeout_us=16383)
    queue = scenario.queue(QP, start_psn=700)
    end = lost_first_psn(scenario, queue)
    write = end + 100 * US
    scenario.write(write, "hole_timeout", None, 10)
    result = scenario.run(write + 60 * US)

    check.check_completions(result, QP, [
        check.record_bytes(0, QP, check.MESSAGE_LOST | check.HOLES, 0, first_missing=700, holes=1),
        check.record_bytes(1, QP, check.PLACED, 0)])


def test_hole_waits_for_the_timeout_in_force():
    scenario = Scenario(hole_timeout_us=16383)
    queue = scenario.queue(QP, start_psn=700)
    end = lost_first_psn(scenario, queue)
    result = scenario.run(end + 200 * US)

    assert check.completions(result, QP) == []


def test_hole_timeout_returns_to_its_configured_value_at_a_core_reset():
    scenario = Scenario(hole_timeout_us=16383)
    queue = scenario.queue(QP, start_psn=700)
    scenario.write(5 * US, "hole_timeout", None, 10)
    scenario.write(10 * US, "reset", None, "core")
    scenario.idle_until(60 * US)
    end = lost_first_psn(scenario, queue)
    result = scenario.run(end + 200 * US)

    assert check.completions(result, QP) == []


def test_fault_is_kept_when_xlat_delay_rises():
    scenario = Scenario(xlat_delay=500)
    queue = scenario.queue(QP)
    scenario.tables(0).table_entry(VA, 0x0300_0000)
    first = queue.message(200, va=VA, map_pages=False)
    second = queue.message(200, va=VA + 0x200, map_pages=False)
    _, end = scenario.send(first.frame(0), 0, 40 * US)
    scenario.write(end + 20 * US, "xlat_delay", None, 5000)
    _, end = scenario.send(second.frame(0), 1, end + 40 * US)
    result = scenario.run(end + 100 * US)

    check.check_completions(result, QP, [
        check.record_bytes(0, QP, check.FAULT, 200, discarded=1),
        check.record_bytes(1, QP, check.FAULT, 200, discarded=1)])


def test_xlat_delay_applies_to_requests_after_the_write():
    scenario = Scenario(xlat_delay=500)
    queue = scenario.queue(QP)
    first = queue.message(200)
    second = queue.message(200)
    third = queue.message(200)
    scenario.write(10 * US, "xlat_delay", None, 5000)

    # prefetch covers msns 0 and 1 before the write, msn 2 only after
    _, end = scenario.send(first.frame(0), 0, 40 * US)
    scenario.send(second.frame(0), 1, end + 1 * US)
    _, end = scenario.send(third.frame(0), 2, end + 2 * US)
    result = scenario.run(end + 200 * US)

    check.check_completions(result, QP, [
        check.record_bytes(0, QP, check.PLACED, 200),
        check.record_bytes(1, QP, check.PLACED, 200),
        check.record_bytes(2, QP, check.WAIT_LOSS, 200, discarded=1)])


def test_desc_delay_applies_to_requests_after_the_write():
    scenario = Scenario(desc_delay=25)
    queue = scenario.queue(QP)
    message = queue.message(0)
    scenario.write(2 * US, "desc_delay", None, 5000)
    scenario.producer(queue, 5 * US)
    _, end = scenario.send(message.frame(0), 0, 20 * US)
    result = scenario.run(end + 150 * US)

    check.check_completions(result, QP, [check.record_bytes(0, QP, check.WAIT_LOSS, 0, discarded=1)])


def test_start_msn_write_leaves_nothing_posted():
    scenario = Scenario()
    queue = scenario.queue(QP, start_msn=0)
    messages = [queue.message(100) for _ in range(4)]
    scenario.write(3 * US, "enable", QP, 0)
    scenario.write(4 * US, "producer", QP, 4)
    scenario.write(5 * US, "start_msn", QP, 2)
    scenario.write(6 * US, "enable", QP, 1)
    end = 0
    for port, message in enumerate(messages[2:]):
        _, end = scenario.send(message.frame(0, psn=port), port, 30 * US + port * 2 * US)
    result = scenario.run(end + 150 * US)

    check.check_completions(result, QP, [
        check.record_bytes(2, QP, check.WAIT_LOSS, 100, discarded=1),
        check.record_bytes(3, QP, check.WAIT_LOSS, 100, discarded=1)])


def test_pd_base_write_after_a_core_reset_gives_the_new_translation():
    scenario = Scenario()
    queue = scenario.queue(QP)
    scenario.tables(0).map_page(VA, 0x0300_0000)
    other = PageTables(scenario.image, 0x0060_0000, scenario.allocator)
    other.map_page(VA, 0x0310_0000)
    message = queue.message(300, va=VA, map_pages=False)
    scenario.producer(queue, 1 * US)
    _, end = scenario.send(message.frame(0), 0, 20 * US)

    reset = end + 40 * US
    scenario.write(reset, "reset", None, "core")
    scenario.write(reset + 30 * US, "pd_base", None, 0x0060_0000)
    scenario.writes[-1]["pd"] = 0
    scenario.write(reset + 40 * US, "producer", QP, 1)
    again = message.frame(0)
    _, end = scenario.send(again, 1, reset + 60 * US)
    result = scenario.run(end + 60 * US)

    check.check_completions(result, QP, [check.record_bytes(0, QP, check.PLACED, 300)])
    check.check_memory(result, {0x0300_0400: message.data, 0x0310_0400: message.data})


def test_pd_base_write_while_translations_are_kept_is_flagged():
    scenario = Scenario()
    queue = scenario.queue(QP)
    scenario.tables(0).map_page(VA, 0x0300_0000)
    other = PageTables(scenario.image, 0x0060_0000, scenario.allocator)
    other.map_page(VA, 0x0310_0000)
    first = queue.message(300, va=VA, map_pages=False)
    second = queue.message(300, va=VA + 0x200, map_pages=False)
    _, end = scenario.send(first.frame(0), 0, 20 * US)
    scenario.write(end + 10 * US, "pd_base", None, 0x0060_0000)
    scenario.writes[-1]["pd"] = 0
    _, end = scenario.send(second.frame(0), 1, end + 30 * US)
    result = rrsmodel.run(scenario.to_dict(end + 60 * US))

    assert any("pd_base" in text for text in result.flags)
