#!/usr/bin/env python3
# ============================================================================
# selftest.py  Sanity checks of the reference model
# ============================================================================

import sys
from math import comb

sys.dont_write_bytecode = True

from yc_model import (NTSC, PAL, REG_BASE, REG_CFG, REG_CTRL, SLOT_BYTES,
                      LINE_BYTES, Separator)

TAPS = (11, 13, 15, 17, 19)


# ----------------------------------------------------------------------------
# Stimulus helpers
# ----------------------------------------------------------------------------

def run(taps, standard, lines, length, picture, frame_lines=5, mode=0):
    """Feeds one channel back to back and returns the model."""
    model = Separator(taps)
    configure(model, standard, mode)
    feed(model, standard, lines, length, picture, frame_lines)
    return model


def configure(model, standard, mode=0):
    model.write(REG_CTRL, 1)
    model.write(REG_BASE, 0x01000000)
    model.write(REG_CFG[0], standard | (mode << 1) | (0x10 << 8) | (2 << 16))


def feed(model, standard, lines, length, picture, frame_lines=5, cycle=0):
    phase = 0
    for serial in range(lines):
        frame, number = divmod(serial, frame_lines)
        vswitch = serial & 1 if standard == PAL else 0
        for column in range(length):
            data = picture(frame, number, column, phase, vswitch)
            first = column == 0
            model.sample(cycle, 0, data, first, first and number == 0, phase,
                         vswitch, 1)
            phase = (phase + 1) & 3
            cycle += 1
    return cycle


def flat(level):
    return lambda frame, number, column, phase, vswitch: level


def colour(y, u, v):
    def picture(frame, number, column, phase, vswitch):
        return y + (u, -v if vswitch else v, -u, v if vswitch else -v)[phase]
    return picture


def interior(model, length, skip_lines, margin):
    """Checked results whose slot lies away from line ends."""
    channel = model.channels[0]
    for result in model.results:
        if result.slot < 0 or not result.check:
            continue
        slot = channel.slots[result.slot]
        column = result.slot % length
        if slot.line.serial >= skip_lines and margin <= column < length - margin:
            yield result, slot


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_weights():
    for taps in TAPS:
        model = Separator(taps)
        weights = model.channels[0].comb.weights
        m = len(weights) // 2
        assert sum(weights) == 0, "band-pass gain at DC"
        assert sum(w * (-1) ** abs(i - m) for i, w in enumerate(weights)) == 4 ** m
        assert weights == [(-1) ** abs(i - m) * comb(2 * m, i) for i in range(2 * m + 1)]
    assert Separator(15).channels[0].comb.weights == [-1, 6, -15, 20, -15, 6, -1]


def check_grey():
    for taps in TAPS:
        for standard in (NTSC, PAL):
            length = 90 if standard == NTSC else 91
            model = run(taps, standard, 12, length, flat(512))
            values = {(result.y, result.c) for result, _ in interior(model, length, 4, 0)}
            assert values == {(512, 512)}, (taps, standard)


def check_subcarrier():
    for taps in TAPS:
        model = run(taps, NTSC, 12, 182, colour(500, 120, 0))
        values = {result.y for result, _ in interior(model, 182, 4, 16)}
        assert values == {500}, (taps, values)


def check_colour():
    for taps in TAPS:
        for standard, length in ((NTSC, 182), (PAL, 227)):
            model = run(taps, standard, 20, length, colour(500, 80, -60))
            values = {(result.c_is_cr, result.y, result.c)
                      for result, _ in interior(model, length, 4, 16)}
            assert values == {(False, 500, 592), (True, 500, 452)}, (taps, standard)


def check_still():
    for standard, length, back in ((NTSC, 182, 1), (PAL, 227, 2)):
        model = run(15, standard, 40, length, colour(420, -90, 110))
        blends = [slot.blend for result, slot in interior(model, length, 4, 16)
                  if slot.line.frame >= back + 1]
        assert blends and set(blends) == {16}, standard
        frame_back = sum(1 for slot in model.channels[0].slots if slot.fbv)
        assert frame_back > 0


def check_address_map():
    model = run(15, PAL, 20, 227, colour(420, -90, 110))
    base = 0x01000000
    slots = set()
    for address in model.dram:
        offset = address - base
        slot, rest = divmod(offset, SLOT_BYTES)
        line, word = divmod(rest, LINE_BYTES)
        assert 0 <= slot < 3 and line < 5 and word // 8 < 38
        slots.add(slot)
    assert slots == {0, 1, 2}


def check_core_reset():
    # rst_n clears the filter banks, so every result after it, the first D
    # included, equals that of a model that starts afresh.
    def fields(results):
        return [(r.line_start, r.frame_start, r.c_is_cr, r.y, r.c) for r in results]

    before = colour(650, -120, 90)
    after  = colour(380, 100, -140)
    for taps in TAPS:
        for standard, length in ((NTSC, 182), (PAL, 227)):
            model = Separator(taps)
            configure(model, standard)
            cycle = feed(model, standard, 7, length, before)
            model.core_reset()
            first = len(model.results)
            feed(model, standard, 12, length, after, cycle=cycle)

            fresh = run(taps, standard, 12, length, after)
            assert fields(model.results[first:]) == fields(fresh.results), (taps, standard)
            assert all(result.check for result in model.results)
            # The channel restarts with blank lines, so its first D results
            # carry Y 0 and C 512.
            preroll = fields(model.results[first:first + model.delay])
            assert preroll == [(False, False, False, 0, 512)] * model.delay, (taps, standard)


def main():
    checks = (check_weights, check_grey, check_subcarrier, check_colour,
              check_still, check_address_map, check_core_reset)
    for check in checks:
        check()
        print(f"{check.__name__:<20} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
