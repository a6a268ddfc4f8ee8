#!/usr/bin/env python3
# SUMATRA-NLEQ model self-check

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nleq_model as model


def reset_cycles(length=2):
    return [(0, 0, 0, 0)] * length


def idle_cycles(length):
    return [(1, 0, 0, 0)] * length


def data_cycle(lane0, lane1, user=0):
    data = model.pack(lane0[0], 10) | (model.pack(lane0[1], 10) << 10)
    data |= (model.pack(lane1[0], 10) << 20) | (model.pack(lane1[1], 10) << 30)
    return (1, 1, user, data)


def config_cycle(kind, payload=0):
    return (1, 1, 1, (kind << 36) | payload)


def load_cycle(j, value):
    payload = j | (model.pack(value[0], 16) << 3) | (model.pack(value[1], 16) << 19)
    return config_cycle(model.KIND_LOAD, payload)


def output_lanes(expect):
    data = expect & ((1 << 48) - 1)
    return [model.signed_field(data, 12 * index, 12) for index in range(4)]


def readback_value(expect):
    data = expect & ((1 << 48) - 1)
    return (model.signed_field(data, 0, 16), model.signed_field(data, 16, 16))


def status_fields(expect):
    data = expect & ((1 << 48) - 1)
    return {"active": model.field(data, 0, 8), "k": model.field(data, 8, 3),
            "frozen": model.field(data, 11, 1), "written": model.field(data, 12, 1),
            "dropped": model.field(data, 13, 1), "bad": model.field(data, 14, 1),
            "window": model.field(data, 15, 2)}


def valid(expect):
    return (expect >> 52) & 1


def expect_lanes(expect, cycle, wanted):
    got = output_lanes(expect[cycle])
    if not valid(expect[cycle]) or got != wanted:
        raise AssertionError("cycle %d: expected lanes %s, model gives %s (valid %d)"
                             % (cycle, wanted, got, valid(expect[cycle])))


# Tests

def test_rounding_half_up():
    assert model.rhu(3, 1) == 2
    assert model.rhu(-3, 1) == -1
    assert model.rhu(2, 2) == 1
    assert model.rhu(-2, 2) == 0
    assert model.rhu(6, 2) == 2
    assert model.rhu(-6, 2) == -1
    assert model.rhu(5, 2) == 1
    assert model.rhu(-5, 2) == -1
    assert model.sat(2048, 12) == 2047
    assert model.sat(-2049, 12) == -2048

    # x = 16: e2 = 256 / 512 = 0.5 rounds up to 1, and t3 = 16 * 1 / 512 rounds to 0
    assert model.usat(model.rhu(16 * 16, 9), 10) == 1
    assert model.basis((16, 0)) == ((16, 0), (0, 0), (0, 0))

    # 16392 / 16 = 1024.5 rounds to 1025, then 1025 * 256 / 512 = 512.5 to 513 and -512.5 to -512
    cycles = reset_cycles() + [config_cycle(model.KIND_FREEZE, 1), load_cycle(0, (16392, 0))]
    cycles += [data_cycle((256, -256), (0, 0))] + idle_cycles(14)
    expect, _ = model.simulate(cycles)
    expect_lanes(expect, 4 + model.STAGE_OUT, [513, -512, 0, 0])


def test_identity_doubles_input():
    samples = [((100, 50), (-80, 120)), ((-512, 511), (3, -7)), ((0, 0), (511, -512))]
    cycles = reset_cycles() + [config_cycle(model.KIND_FREEZE, 1)]
    cycles += [data_cycle(lane0, lane1) for lane0, lane1 in samples] + idle_cycles(14)
    expect, _ = model.simulate(cycles)
    for index, (lane0, lane1) in enumerate(samples):
        wanted = [2 * lane0[0], 2 * lane0[1], 2 * lane1[0], 2 * lane1[1]]
        expect_lanes(expect, 3 + index + model.STAGE_OUT, wanted)


def one_update_cycles(readback_edge):
    # step 0, then beat at edge 3 (k = 0), then a readback of c0 at readback_edge
    cycles = reset_cycles() + [config_cycle(model.KIND_STEP, 0)]
    cycles += [data_cycle((100, 50), (-80, 120))]
    cycles += idle_cycles(readback_edge - len(cycles))
    cycles += [config_cycle(model.KIND_READBACK, 0)] + idle_cycles(14)
    return cycles


def test_one_gradient_update():
    # y0 = (200, 100) and y1 = (-160, 240); QPSK ring 0 of 256 at 45 degrees
    # gives 256 * 2896 / 4096, exactly 181
    assert model.rhu(256 * 2896, 12) == 181
    # e0 = (181 - 200, 181 - 100) = (-19, 81); e1 = (-181 + 160, 181 - 240) = (-21, -59)
    # lane 0: (-19 * 100 + 81 * 50, 81 * 100 + 19 * 50) = (2150, 9050)
    # lane 1: (-21 * -80 - 59 * 120, -59 * -80 + 21 * 120) = (-5400, 7240)
    # g = (-3250, 16290); step 0 shifts by 5: -3234 >> 5 = -102 and 16306 >> 5 = 509
    updated = (16384 - 102, 509)

    # U writes at edge 3 + 19 = 22: a readback sampled at 14 (R time 22) sees the old value
    expect, _ = model.simulate(one_update_cycles(14))
    assert readback_value(expect[14 + model.STAGE_OUT]) == (16384, 0)

    # sampled at 15 (R time 23) it sees the update
    expect, _ = model.simulate(one_update_cycles(15))
    assert readback_value(expect[15 + model.STAGE_OUT]) == updated
    expect_lanes(expect, 3 + model.STAGE_OUT, [200, 100, -160, 240])


def switch_status(gap):
    cycles = reset_cycles() + idle_cycles(3)
    cycles += [config_cycle(model.KIND_SWITCH, 5)] + idle_cycles(gap - 1)
    cycles += [config_cycle(model.KIND_SWITCH, 6)] + idle_cycles(10)
    edge = len(cycles)
    cycles += [config_cycle(model.KIND_STATUS)] + idle_cycles(14)
    expect, _ = model.simulate(cycles)
    return status_fields(expect[edge + model.STAGE_OUT])


def test_switch_spacing():
    for gap in range(1, 7):
        status = switch_status(gap)
        assert status["active"] == 5 and status["dropped"] == 1, (gap, status)
    status = switch_status(7)
    assert status["active"] == 6 and status["dropped"] == 0, status
    assert status["window"] == 2


def load_cancel_run(load_edge, j):
    # the beat at edge 3 updates c0 at edge 22; the load acts at load_edge + 8
    cycles = reset_cycles() + [config_cycle(model.KIND_STEP, 0)]
    cycles += [data_cycle((100, 50), (-80, 120))]
    cycles += idle_cycles(load_edge - len(cycles))
    cycles += [load_cycle(j, (1000, 2000))] + idle_cycles(30)
    cycles += [config_cycle(model.KIND_READBACK, 0)] + idle_cycles(14)
    expect, _ = model.simulate(cycles)
    return readback_value(expect[len(cycles) - 15 + model.STAGE_OUT])


def test_load_cancel():
    # load at the update's edge and up to three before it: the update is cancelled
    for load_edge in (11, 12, 13, 14):
        assert load_cancel_run(load_edge, 0) == (1000, 2000)

    # load after the update: it overwrites the updated value
    for load_edge in (15, 16, 17):
        assert load_cancel_run(load_edge, 0) == (1000, 2000)

    # a load of another coefficient cancels nothing
    assert load_cancel_run(14, 1) == (16384 - 102, 509)


def test_reset_clears_output():
    cycles = reset_cycles() + [data_cycle((10 * n, 0), (0, 10 * n)) for n in range(20)]
    cycles += [(0, 1, 0, 0)] + [data_cycle((7, 7), (7, 7))] + idle_cycles(14)
    expect, _ = model.simulate(cycles)
    assert valid(expect[21]) == 1
    assert valid(expect[22]) == 0 and valid(expect[23]) == 0
    assert (expect[22] >> 48) & 0xF == 0
    assert sum(valid(value) for value in expect[24:35]) == 0
    expect_lanes(expect, 23 + model.STAGE_OUT, [14, 14, 14, 14])


def test_wrong_expectation_fails():
    cycles = reset_cycles() + [config_cycle(model.KIND_FREEZE, 1), data_cycle((100, 50), (-80, 120))]
    cycles += idle_cycles(14)
    expect, _ = model.simulate(cycles)
    try:
        expect_lanes(expect, 3 + model.STAGE_OUT, [201, 100, -160, 240])
    except AssertionError as failure:
        print("  expected failure: %s" % failure)
    else:
        raise AssertionError("a wrong expectation passed")

    # a changed bit in an expect line is found
    changed = list(expect)
    changed[3 + model.STAGE_OUT] ^= 1
    assert model.compare_expect(changed, expect) == [(15, changed[15], expect[15])]


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("%s: PASS" % name)
        except Exception:
            failed += 1
            print("%s: FAIL" % name)
            traceback.print_exc()
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
