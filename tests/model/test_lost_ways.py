import result_check as check
from scenario_builder import US, Scenario

QP = 23


def test_packet_on_lost_way_is_a_wait_loss():
    scenario = Scenario(xlat_delay=2000)
    queue = scenario.queue(QP)
    messages = [queue.message(300 + 100 * k) for k in range(6)]
    for message in messages:
        scenario.prefill(message)
    lost = scenario.untouched(messages[2])
    scenario.lose_way(messages[2].frame(0))
    end = 0
    for k in (2, 3, 0, 1, 4, 5):
        end = scenario.spray(messages[k])
    result = scenario.run(end + 400 * US)

    records = [check.record_bytes(k, QP, check.PLACED, 300 + 100 * k) for k in range(6)]
    records[2] = check.record_bytes(2, QP, check.WAIT_LOSS, 500, discarded=1)
    check.check_completions(result, QP, records)
    check.check_memory(result, lost)
    for k in (0, 1, 3, 4, 5):
        check.check_memory(result, scenario.placement(messages[k]))


def test_other_packets_of_the_message_are_placed():
    scenario = Scenario(xlat_delay=500)
    queue = scenario.queue(QP)
    message = queue.message(3000)
    scenario.prefill(message)
    lost = scenario.untouched(message, [1])
    scenario.lose_way(message.frame(1))
    end = scenario.spray(message)
    result = scenario.run(end + 200 * US)

    check.check_completions(result, QP, [check.record_bytes(0, QP, check.WAIT_LOSS, 3000,
                                                            discarded=1)])
    check.check_memory(result, lost)
    check.check_memory(result, scenario.placement(message, [0, 2]))
