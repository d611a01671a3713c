import json

import rrsmodel
from rrsmodel.model import Model

import result_check as check
from scenario_builder import US, Scenario

QP = 9


def decide(scenario, end, unpredicted=(), **config):
    spec = json.loads(json.dumps(scenario.to_dict(end)))
    spec["config"].update(config)
    if unpredicted:
        spec["unpredicted_qps"] = list(unpredicted)
    return spec, rrsmodel.run(spec)


def late_descriptor():
    scenario = Scenario(wait_limit_us=60)
    queue = scenario.queue(QP)
    message = queue.message(700)
    _, arrived = scenario.send(message.frame(0), 0)
    scenario.producer(queue, arrived + 45 * US)
    return scenario, message, arrived + 150 * US


def test_descriptor_near_the_limit_is_undecided():
    scenario, _, end = late_descriptor()
    _, result = decide(scenario, end)
    assert any("within 20 us of the wait limit" in flag for flag in result.flags)


def test_prediction_limit_decides_it():
    scenario, message, end = late_descriptor()
    spec, result = decide(scenario, end, prediction_wait_limit_us=70)
    assert result.decided
    assert spec["config"]["wait_limit_us"] == 60
    check.check_completions(result, QP, [check.record_bytes(0, QP, check.PLACED, 700)])
    check.check_memory(result, scenario.placement(message))


def followed(ahead, lost=()):
    scenario = Scenario(hole_timeout_us=200, wait_limit_us=40)
    queue = scenario.queue(QP)
    messages = [queue.message(100) for _ in range(12)]
    for number, message in enumerate(messages):
        if number not in lost:
            scenario.send(message.frame(0), number % 4, 10 * US + number * 10 * US)
    spec = json.loads(json.dumps(scenario.to_dict(400 * US)))
    spec["writes"] = [write for write in spec["writes"] if write["reg"] != "producer"]
    spec["qps"][0]["producer"] = ahead
    spec["qps"][0]["follow"] = {"ahead": ahead, "count": len(messages)}
    model = Model(spec)
    return model, model.run()


def test_follow_posts_as_records_come():
    model, result = followed(2)
    assert result.decided
    values = [write["value"] for write in model.sc.writes if write["reg"] == "producer"]
    assert values == list(range(3, 13))
    check.check_completions(result, QP, [check.record_bytes(msn, QP, check.PLACED, 100)
                                         for msn in range(12)])


def test_follow_stops_behind_a_lost_message():
    model, result = followed(2, lost=(3,))
    assert result.decided
    values = [write["value"] for write in model.sc.writes if write["reg"] == "producer"]
    assert values == [3, 4, 5, 12]
    statuses = [raw[3] for raw in result.completions[QP]]
    assert statuses[3] & check.MESSAGE_LOST and statuses[4] == check.PLACED
    assert all(status & check.WAIT_LOSS for status in statuses[5:])


def idle_pool():
    scenario = Scenario()
    busy = scenario.queue(QP, ring_log2=10)
    idle = scenario.queue(QP + 1, ring_log2=10)
    for _ in range(460):
        idle.message(1)
    message = busy.message(100)
    scenario.send(message.frame(0), 0, 60 * US)
    return scenario


def test_unused_descriptors_overrun_the_pool():
    _, result = decide(idle_pool(), 200 * US)
    assert any("exceed 8 per QP and the pool" in flag for flag in result.flags)


def test_pool_reclaim_leaves_them_out():
    _, result = decide(idle_pool(), 200 * US, pool_reclaim=True)
    assert result.decided
    check.check_completions(result, QP, [check.record_bytes(0, QP, check.PLACED, 100)])


def test_unpredicted_qp_may_overrun_the_pool():
    _, result = decide(idle_pool(), 200 * US, unpredicted=[QP + 1])
    assert result.decided
    assert any("descriptors of unpredicted qps exceed" in text for text in result.tolerated)
    check.check_completions(result, QP, [check.record_bytes(0, QP, check.PLACED, 100)])


def test_the_others_must_fit_the_pool_alone():
    _, result = decide(idle_pool(), 200 * US, unpredicted=[QP])
    assert any("exceed 8 per QP and the pool" in flag for flag in result.flags)


def test_unpredicted_guard_band_is_tolerated():
    scenario, message, end = late_descriptor()
    _, result = decide(scenario, end, unpredicted=[QP])
    assert result.decided
    assert any("within 20 us of the wait limit" in text for text in result.tolerated)
    check.check_memory(result, scenario.placement(message))
    assert [(item["addr"], item["length"]) for item in result.either] == \
        [(addr, len(data)) for addr, data in sorted(scenario.placement(message).items())]


def test_wait_loss_of_an_unpredicted_qp_shows_its_image():
    scenario = Scenario(wait_limit_us=60)
    queue = scenario.queue(QP)
    message = queue.message(700)
    _, arrived = scenario.send(message.frame(0), 0)
    scenario.producer(queue, arrived + 100 * US)
    _, result = decide(scenario, arrived + 250 * US, unpredicted=[QP])
    assert result.decided
    assert result.completions[QP][0][3] == check.WAIT_LOSS
    check.check_memory(result, scenario.placement(message))
    assert sum(item["length"] for item in result.either) == 700


def test_follow_writes_keep_their_spacing():
    scenario = Scenario(hole_timeout_us=200, wait_limit_us=40)
    queue = scenario.queue(QP)
    messages = [queue.message(100) for _ in range(12)]
    for number, message in enumerate(messages):
        scenario.send(message.frame(0), number % 4, 10 * US + number * 10 * US)
    spec = json.loads(json.dumps(scenario.to_dict(400 * US)))
    spec["writes"] = [write for write in spec["writes"] if write["reg"] != "producer"]
    spec["qps"][0]["producer"] = 2
    spec["qps"][0]["follow"] = {"ahead": 2, "count": len(messages), "every_us": 25}
    model = Model(spec)
    result = model.run()
    assert result.decided
    writes = [write for write in model.sc.writes if write["reg"] == "producer"]
    assert writes[-1]["value"] == 12 and len(writes) < 10
    assert all(later["time"] - earlier["time"] >= 25 * US for earlier, later in zip(writes, writes[1:]))
