#!/usr/bin/env python3
"""Writes the bench's vector files for every run into tests/cases."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rop_model as model  # noqa: E402
import vectors  # noqa: E402
from rop_model import Beat, Quad, RATE_1X, RATE_2X, RATE_4X, RATE_COARSE  # noqa: E402
from vectors import Script  # noqa: E402

FULL = 0xF


# density maps

def uniform_map(rate):
    return [rate] * model.REGIONS


def foveated_map(centre_x=3.5, centre_y=3.5):
    rates = []
    for region_y in range(8):
        for region_x in range(8):
            distance = max(abs(region_x - centre_x), abs(region_y - centre_y))
            if distance < 1:
                rates.append(RATE_4X)
            elif distance < 2:
                rates.append(RATE_2X)
            elif distance < 3:
                rates.append(RATE_1X)
            else:
                rates.append(RATE_COARSE)
    return rates


def paired(rates):
    """No span beat of only coarse quads: a coarse region's span partner is made 1x."""
    rates = list(rates)
    for region in range(0, model.REGIONS, 2):
        if rates[region] == RATE_COARSE and rates[region + 1] == RATE_COARSE:
            rates[region + (region // 8) % 2] = RATE_1X
    return rates


def checker_map(fine=RATE_4X):
    return [RATE_COARSE if (index % 8 + index // 8) % 2 == 0 else fine for index in range(model.REGIONS)]


def random_map(generator, weights=(1, 1, 1, 1)):
    return generator.choices([RATE_4X, RATE_2X, RATE_1X, RATE_COARSE], weights=weights, k=model.REGIONS)


def stripe_map():
    rates = []
    for region_y in range(8):
        for region_x in range(8):
            rates.append([RATE_4X, RATE_2X, RATE_1X, RATE_COARSE][(region_x + region_y) % 4])
    return rates


# quads and beats

def random_colour(generator):
    return generator.getrandbits(32)


def full_quad(generator, quad_x, quad_y, coverage=None):
    colours = [random_colour(generator) for _ in range(4)]
    if coverage is None:
        coverage = [FULL] * 4
    return Quad(quad_x, quad_y, colours, coverage)


def random_coverage(generator, partial=0.3):
    masks = []
    for _ in range(4):
        if generator.random() < partial:
            masks.append(generator.getrandbits(4))
        else:
            masks.append(FULL)
    return masks


def span_beat(generator, span_x, quad_y, coverage_chance=0.0, last=False):
    quads = []
    for slot in range(4):
        coverage = random_coverage(generator, coverage_chance) if coverage_chance else None
        quads.append(full_quad(generator, 4 * span_x + slot, quad_y, coverage))
    return Beat(quads, last)


def full_tile(generator, coverage_chance=0.0, order="raster"):
    spans = [(span_x, quad_y) for quad_y in range(16) for span_x in range(4)]
    if order == "shuffle":
        generator.shuffle(spans)
    beats = [span_beat(generator, span_x, quad_y, coverage_chance) for span_x, quad_y in spans]
    beats[-1].last = True
    return beats


def set_last(beats):
    for beat in beats:
        beat.last = False
    beats[-1].last = True
    return beats


def junk_quad(generator):
    """An invalid slot whose other fields are not zero."""
    quad = full_quad(generator, generator.randrange(16), generator.randrange(16), random_coverage(generator, 1.0))
    quad.valid = False
    return quad


def empty_last_beat(generator=None):
    quads = [junk_quad(generator) for _ in range(4)] if generator else []
    return Beat(quads, True)


def scattered_beat(generator, count=4, coverage_chance=0.3):
    quads = []
    for _ in range(count):
        quads.append(full_quad(generator, generator.randrange(16), generator.randrange(16),
                               random_coverage(generator, coverage_chance)))
    return Beat(quads)


def collision_beat(generator):
    """Four quads on few lanes: one position twice, or a 2 by 2 block."""
    quad_x = generator.randrange(15)
    quad_y = generator.randrange(15)
    if generator.random() < 0.5:
        positions = [(quad_x, quad_y), (quad_x + 1, quad_y), (quad_x, quad_y + 1), (quad_x + 1, quad_y + 1)]
    else:
        positions = [(quad_x, quad_y), (15 - quad_x, quad_y), (quad_x, quad_y), (quad_x + 1, quad_y)]
    generator.shuffle(positions)
    return Beat([full_quad(generator, x, y, random_coverage(generator, 0.6)) for x, y in positions])


def settings_tile_beats(generator):
    """One tile whose pixels show every weight set: partial coverage over a striped map."""
    return full_tile(generator, coverage_chance=0.5)


# runs

def setup_run(script, clear=None):
    script.pix_mode(vectors.PIX_HIGH)
    script.settle()
    script.read_status_settled()
    if clear is not None:
        script.write(model.REG_CLEAR, clear)
        script.settle()


def run_workload():
    generator = random.Random(11)
    script = Script("workload")
    setup_run(script, clear=0x40302010)

    # every beat of a mixed tile has pixels, so its seam-only cycles show as gaps in the bank reads
    maps = [
        paired(foveated_map()),
        uniform_map(RATE_4X),
        stripe_map(),
        uniform_map(RATE_2X),
        checker_map(RATE_4X),
        uniform_map(RATE_1X),
        paired(foveated_map(2.0, 5.0)),
        uniform_map(RATE_COARSE),
        paired(random_map(generator)),
        checker_map(RATE_2X),
    ]
    flags = vectors.TILE_TIMED | vectors.TILE_SEAM_BOUND
    for index, rates in enumerate(maps):
        order = "raster" if index % 2 == 0 else "shuffle"
        beats = full_tile(generator, coverage_chance=0.2, order=order)
        script.tile(rates, beats, flags=flags | (vectors.TILE_CHECK_BANKS if index < 3 else 0))
    script.wait_done()
    script.figures()
    script.idle_window(1200)
    script.read_counters()
    return script


def reset_tiles(script, generator, count, rates=None):
    records = []
    for index in range(count):
        tile_rates = rates or stripe_map()
        records.append(script.tile(tile_rates, full_tile(generator, coverage_chance=0.3)))
    return records


def first_cycle_traffic(script, generator, wait_allowed=False):
    """Every port busy in the first cycle after a reset ends."""
    script.read(model.REG_ACTIVE, wait_allowed=wait_allowed)
    record = script.tile(stripe_map(), full_tile(generator, coverage_chance=0.3))
    return record


def run_resets():
    generator = random.Random(23)
    script = Script("resets")
    setup_run(script)

    # core reset after one settings change, during a resolve pass
    script.set_weights(model.SET_4X, (100, 60, 60, 36))
    script.settle()
    records = reset_tiles(script, generator, 3)
    script.wait_beat(records[1], 20)

    def during_core_reset():
        script.wait_cycles(10)
        script.read(model.REG_ACTIVE)
        script.write(model.REG_W2X_LO, 0x00500060)
        script.read(model.REG_W2X_LO)

    script.core_reset(cycles=24, phase_ps=300, release_ps=200, during=during_core_reset)
    first_cycle_traffic(script, generator)
    script.ahb_sync()
    script.wait_done()
    script.read_counters()

    # core reset after four settings changes, in a sample pass with pix_ready low
    script.write(model.REG_CLEAR, 0x80604020)
    script.set_weights(model.SET_COARSE, (160, 40, 40, 16))
    script.set_weights(model.SET_2X, (144, 112, 0, 0))
    script.settle()
    records = reset_tiles(script, generator, 2)
    script.wait_beat(records[0], 63)
    script.wait_accept(records[1], 30)
    script.pix_mode(vectors.PIX_LOW)
    script.wait_cycles(6)
    script.core_reset(cycles=40, phase_ps=150, release_ps=700)
    script.pix_mode(vectors.PIX_HIGH)
    first_cycle_traffic(script, generator)
    script.wait_done()
    script.read_counters()

    # fabric reset after five settings changes, tiles running throughout
    script.set_weights(model.SET_2X, (200, 56, 0, 0))
    script.settle()
    records = reset_tiles(script, generator, 4)
    script.wait_beat(records[0], 30)
    script.fabric_reset(cycles=14, phase_ps=900, release_ps=300, early=True)
    script.read(model.REG_W4X_LO, wait_allowed=True)
    script.tile(stripe_map(), full_tile(generator, coverage_chance=0.3))
    script.read(model.REG_ACTIVE + 4)
    script.settle()
    script.wait_done()
    script.write(model.REG_CLEAR, 0x11223344)
    script.read(model.REG_CLEAR)
    script.settle()
    script.tile(stripe_map(), full_tile(generator, coverage_chance=0.3))
    script.wait_done()
    script.read_status_settled()
    script.read(model.REG_ERROR)
    script.read_counters()

    # fabric reset after two more settings changes
    script.set_weights(model.SET_4X, (16, 80, 80, 80))
    script.write(model.REG_CLEAR, 0x55AA55AA)
    script.settle()
    records = reset_tiles(script, generator, 2)
    script.wait_accept(records[0], 10)
    script.fabric_reset(cycles=9, phase_ps=100, release_ps=2100)
    script.write(model.REG_W4X_LO, 0x00200020, wait_allowed=True)
    first_cycle_traffic(script, generator)
    script.read(model.REG_W4X_LO)
    script.settle()
    script.wait_done()
    script.tile(stripe_map(), full_tile(generator, coverage_chance=0.3))
    script.wait_done()
    script.read_counters()

    # core reset after the fabric resets and one more settings change
    script.set_weights(model.SET_COARSE, (112, 64, 64, 16))
    script.settle()
    records = reset_tiles(script, generator, 2)
    script.wait_beat(records[0], 2)
    script.core_reset(cycles=30, phase_ps=600, release_ps=900)
    first_cycle_traffic(script, generator)
    script.wait_done()
    script.read_counters()

    # short pulses: each reset low across two edges, in a resolve pass held by pix_ready
    records = reset_tiles(script, generator, 2)
    script.wait_beat(records[0], 40)
    script.pix_mode(vectors.PIX_LOW)
    script.wait_cycles(5)
    script.core_reset(cycles=1, phase_ps=400, release_ps=400)
    script.pix_mode(vectors.PIX_HIGH)
    first_cycle_traffic(script, generator)
    script.wait_done()
    script.read_counters()
    script.set_weights(model.SET_4X, (32, 96, 96, 32))
    script.settle()
    records = reset_tiles(script, generator, 2)
    script.wait_beat(records[0], 10)
    script.fabric_reset(cycles=1, phase_ps=500, release_ps=1000)
    script.read(model.REG_ACTIVE, wait_allowed=True)
    script.settle()
    script.wait_done()
    script.tile(stripe_map(), full_tile(generator, coverage_chance=0.3))
    script.wait_done()

    # rst_n low across one clock edge while every lane presents pixels
    records = reset_tiles(script, generator, 2)
    script.wait_beat(records[0], 30)
    script.core_reset(cycles=0, phase_ps=300, release_ps=300)
    first_cycle_traffic(script, generator)
    script.wait_done()
    script.read_counters()

    # fabric reset at each point of a settings transfer
    for delay in range(8):
        script.set_weights(model.SET_2X, (96 + 8 * delay, 160 - 8 * delay, 0, 0), commit=False)
        script.write(model.REG_CLEAR, 0x01010101 * (delay + 1))
        script.ahb_sync()
        script.write(model.REG_COMMIT, 1 << model.SET_2X)
        script.wait_hclk(delay // 2)
        script.fabric_reset(cycles=1 + 2 * (delay % 3), phase_ps=200 + 1200 * (delay % 2), release_ps=600, sync=False)
        script.read(model.REG_W2X_LO, wait_allowed=True)
        script.settle()
        script.tile(stripe_map(), full_tile(generator, coverage_chance=0.3))
        script.wait_done()
    script.read_counters()

    # scan_mode high: both reset pins act without their synchronisers
    script.write(model.REG_CLEAR, 0x30201000)
    script.settle()
    script.scan_mode(1)
    records = reset_tiles(script, generator, 2)
    script.wait_beat(records[0], 20)
    script.core_reset(cycles=12, phase_ps=300, release_ps=300)
    first_cycle_traffic(script, generator)
    script.wait_done()
    script.read_counters()
    script.set_weights(model.SET_4X, (24, 104, 104, 24))
    script.settle()
    records = reset_tiles(script, generator, 2)
    script.wait_beat(records[0], 10)
    script.fabric_reset(cycles=1, phase_ps=500, release_ps=1000, early=True)
    script.read(model.REG_W4X_LO, wait_allowed=True)
    script.settle()
    script.wait_done()
    script.tile(stripe_map(), full_tile(generator, coverage_chance=0.3))
    script.wait_done()
    script.fabric_reset(cycles=6, phase_ps=1200, release_ps=300, early=True)
    script.write(model.REG_CLEAR, 0x00FF00FF, wait_allowed=True)
    script.read(model.REG_CLEAR)
    script.settle()
    script.tile(stripe_map(), full_tile(generator, coverage_chance=0.3))
    script.wait_done()
    script.scan_mode(0)
    script.tile(stripe_map(), full_tile(generator, coverage_chance=0.3))
    script.wait_done()
    script.read_counters()
    return script


def sample_two_tile():
    """An all-4x tile whose one quad, (0, 0), covers sample 2 of each pixel in white."""
    quad = Quad(0, 0, [0xFFFFFFFF] * 4, [1 << 2] * 4)
    return uniform_map(RATE_4X), [Beat([quad], True)]


def run_reset_settings():
    """The first tile after a core reset runs on the register file's group at the reset's end."""
    generator = random.Random(41)
    script = Script("reset_settings")

    # boot: both resets low, hresetn released first, CLEAR and the 4x set
    # written and committed while rst_n stays low, rst_n released 50 to 150
    # cycles later
    for boot in range(10):
        hclk_gap = 4 + boot % 9
        release_gap = 50 + (boot * 37) % 101
        clear = 0x5EED0000 + boot

        def during_boot(hclk_gap=hclk_gap, clear=clear):
            script.fabric_reset(cycles=6 + boot % 3, phase_ps=400 + 170 * boot, release_ps=300 + 90 * boot)
            script.wait_hclk(hclk_gap)
            script.write(model.REG_CLEAR, clear)
            script.set_weights(model.SET_4X, (0, 0, 256, 0))
            script.ahb_sync()

        script.core_reset(cycles=release_gap, phase_ps=200 + 60 * boot, release_ps=100 + 70 * boot, during=during_boot)
        rates, beats = sample_two_tile()
        script.tile(rates, beats, flags=vectors.TILE_CHECK_BANKS)
        script.wait_done()

    # core reset alone: CLEAR written 20 cycles into the reset, rst_n held
    # low 100 to 107 cycles more, then a setup packet and an empty tile
    # offered at once; the eight lengths step the release through the
    # phases of hclk, since the first tile races the settings handshake
    values = (0x11111111, 0xEEEEEEEE, 0x2468ACE0, 0x13579BDF, 0x0F1E2D3C, 0x7E7E7E7E, 0x11111111, 0xEEEEEEEE,
              0x5A5A5A5A)
    for variant in range(8):
        script.write(model.REG_CLEAR, values[variant])
        script.settle()
        script.read_status_settled()

        def during_core(written=values[variant + 1]):
            script.wait_cycles(20)
            script.write(model.REG_CLEAR, written)
            script.ahb_sync()

        script.core_reset(cycles=100 + variant, phase_ps=300, release_ps=200, during=during_core)
        script.tile(uniform_map(RATE_4X), [empty_last_beat(generator)])
        script.wait_done()
        script.read_counters()
    return script


def run_backpressure():
    generator = random.Random(37)
    script = Script("backpressure")
    setup_run(script, clear=0x0F0E0D0C)

    # gaps of every length from 1 to 12
    script.pix_mode(vectors.PIX_GAPS, 12, 3)
    for rates in (stripe_map(), foveated_map(), uniform_map(RATE_4X), checker_map(RATE_1X)):
        script.tile(rates, full_tile(generator, coverage_chance=0.3), flags=vectors.TILE_SEAM_BOUND)
    script.wait_done()

    # random pix_ready
    script.pix_mode(vectors.PIX_RANDOM, 45, 0x2545)
    for rates in (random_map(generator), uniform_map(RATE_COARSE)):
        script.tile(rates, full_tile(generator, coverage_chance=0.3))
    script.wait_done()

    # one gap across the last span, the next tile waiting
    script.pix_mode(vectors.PIX_HIGH)
    for length in (3, 12, 40):
        first = script.tile(stripe_map(), full_tile(generator, coverage_chance=0.3))
        script.tile(foveated_map(), full_tile(generator, coverage_chance=0.3))
        script.wait_beat(first, 61)
        script.pix_mode(vectors.PIX_LOW)
        script.wait_cycles(length)
        script.pix_mode(vectors.PIX_HIGH)
        script.wait_done()

    # pix_ready low for the whole resolve, then high
    first = script.tile(stripe_map(), full_tile(generator))
    script.wait_accept(first, 63)
    script.pix_mode(vectors.PIX_LOW)
    script.wait_cycles(200)
    script.pix_mode(vectors.PIX_HIGH)
    script.wait_done()
    script.read_counters()
    return script


def repeated_beats(beat, count, generator, coverage_chance=0.5):
    beats = []
    for _ in range(count):
        quads = []
        for quad in beat.quads:
            if quad is None:
                quads.append(None)
                continue
            quads.append(full_quad(generator, quad.quad_x, quad.quad_y, random_coverage(generator, coverage_chance)))
        beats.append(Beat(quads))
    return beats


def run_seams():
    generator = random.Random(41)
    script = Script("seams")
    setup_run(script, clear=0x20406080)
    script.set_weights(model.SET_COARSE, (136, 52, 52, 16))
    script.settle()

    # back-to-back coarse overdraw of one span
    rates = uniform_map(RATE_COARSE)
    span = span_beat(generator, 1, 5)
    beats = repeated_beats(span, 12, generator)
    beats += repeated_beats(Beat([full_quad(generator, 9, 9)]), 6, generator)
    set_last(beats)
    script.tile(rates, beats, flags=vectors.TILE_NO_STALL | vectors.TILE_CHECK_BANKS)

    # one coarse quad twice in a beat, merged in slot order
    beats = repeated_beats(Beat([full_quad(generator, 3, 3), full_quad(generator, 3, 3)]), 3, generator)
    beats += repeated_beats(Beat([full_quad(generator, 3, 3), None, full_quad(generator, 4, 3),
                                  full_quad(generator, 3, 3)]), 3, generator)
    set_last(beats)
    script.tile(rates, beats)

    # coarse overdraw alternating between two entries
    beats = []
    for index in range(16):
        beats += repeated_beats(span_beat(generator, index % 2, 7), 1, generator)
    set_last(beats)
    script.tile(rates, beats, flags=vectors.TILE_NO_STALL)

    # pixel overdraw at every distance that a write can still be in flight
    for rate in (RATE_4X, RATE_2X, RATE_1X):
        beats = []
        for distance in range(1, 7):
            spans = [span_beat(generator, index % 4, 3 + index // 4) for index in range(distance)]
            for _ in range(4):
                for span in spans:
                    beats += repeated_beats(span, 1, generator, coverage_chance=0.7)
        set_last(beats)
        script.tile(uniform_map(rate), beats, flags=vectors.TILE_NO_STALL | vectors.TILE_CHECK_BANKS)

    # partly covered overdraw in a random order over few spans, every rate in one tile
    rates = stripe_map()
    spans = [span_beat(generator, index % 4, 5 + index // 4) for index in range(5)]
    beats = []
    for _ in range(60):
        beats += repeated_beats(generator.choice(spans), 1, generator, coverage_chance=1.0)
    set_last(beats)
    script.tile(rates, beats, flags=vectors.TILE_SEAM_BOUND | vectors.TILE_CHECK_BANKS)

    # coarse overdraw at every distance that a write can still be in flight
    beats = []
    for distance in range(2, 7):
        spans = [span_beat(generator, index % 4, 8 + index // 4) for index in range(distance)]
        for _ in range(3):
            for span in spans:
                beats += repeated_beats(span, 1, generator)
    set_last(beats)
    script.tile(uniform_map(RATE_COARSE), beats, flags=vectors.TILE_NO_STALL)

    # repeated seam quads on one position
    rates = checker_map(RATE_4X)
    span = span_beat(generator, 2, 4)
    beats = repeated_beats(span, 10, generator)
    beats += repeated_beats(Beat([full_quad(generator, 5, 6)]), 8, generator)
    set_last(beats)
    script.tile(rates, beats, flags=vectors.TILE_SEAM_BOUND | vectors.TILE_CHECK_BANKS)

    # coarse and seam writes to neighbouring entries in consecutive beats
    rates = stripe_map()
    beats = []
    for index in range(24):
        quad_x = 6 + index % 2
        beats.append(Beat([full_quad(generator, quad_x, 2, random_coverage(generator, 0.5)),
                           full_quad(generator, quad_x, 3, random_coverage(generator, 0.5))]))
    set_last(beats)
    script.tile(rates, beats, flags=vectors.TILE_CHECK_BANKS)

    # seam-heavy tiles, full and partial coverage
    for rates in (checker_map(RATE_4X), checker_map(RATE_2X), checker_map(RATE_1X), paired(foveated_map(1.0, 6.0))):
        script.tile(rates, full_tile(generator, coverage_chance=0.4, order="shuffle"), flags=vectors.TILE_SEAM_BOUND)
    script.wait_done()

    # overdraw of whole seam-heavy tiles
    rates = checker_map(RATE_4X)
    beats = full_tile(generator, coverage_chance=0.5) + full_tile(generator, coverage_chance=0.5)
    set_last(beats)
    script.tile(rates, beats, flags=vectors.TILE_SEAM_BOUND | vectors.TILE_CHECK_BANKS)
    script.wait_done()

    # single coarse and seam writes next to the pass change
    rates = uniform_map(RATE_COARSE)
    fillers = [Beat([full_quad(generator, quad_x, quad_y)]) for quad_x, quad_y in ((0, 0), (15, 15), (0, 15), (15, 0))]
    for gap in (0, 3):
        covering = full_quad(generator, 6, 6)
        blending = full_quad(generator, 6, 6, [0x3, 0x0, 0x8, 0x1])
        beats = fillers + [Beat([covering]), Beat([blending], True)]
        script.tile(rates, beats, beat_gaps=[0] * 5 + [gap], flags=vectors.TILE_CHECK_BANKS)
    script.tile(rates, [Beat([full_quad(generator, 6, 6, [0x1, 0x0, 0x6, 0x0])], True)])
    script.tile(rates, fillers + [Beat([full_quad(generator, 9, 2)], True)])
    rates = checker_map(RATE_4X)
    layout = model.Layout(rates)
    assert layout.is_seam(5, 6) and layout.is_seam(8, 3)
    script.tile(rates, [Beat([full_quad(generator, 5, 6, [0xF, 0x6, 0x0, 0x9])], True)], flags=vectors.TILE_CHECK_BANKS)
    beats = [span_beat(generator, 0, 12), span_beat(generator, 3, 1), Beat([full_quad(generator, 8, 3)], True)]
    script.tile(rates, beats, flags=vectors.TILE_CHECK_BANKS)
    script.wait_done()
    script.read_counters()
    return script


def kept_value_beat(values, span_x, quad_y):
    """A full span whose pixels take their lane's value, or its complement in spans 2 and 3 of a row."""
    flip = 0xFFFFFFFF if span_x // 2 else 0
    quads = []
    for slot in range(4):
        quad_x = 4 * span_x + slot
        colours = []
        for pixel in range(4):
            lane = model.lane_of(2 * quad_x + pixel % 2, 2 * quad_y + pixel // 2)
            colours.append(values[lane] ^ flip)
        quads.append(Quad(quad_x, quad_y, colours, [FULL] * 4))
    return Beat(quads)


def forwarding_beats(generator, rate):
    """Each span merged twice, 1 to 6 beats apart, and the second merge covers nothing.

    An uncovered merge keeps every stored sample, so the first merge's value
    must come back whole through the lane's newest-data or forwarding path."""
    spans = [(span_x, quad_y) for quad_y in range(16) for span_x in range(4)]
    layout = model.Layout(uniform_map(rate))
    beats = []
    for distance in range(1, 7):
        # eight spans reach every lane slot with both values, in whole groups
        groups = (8 + distance - 1) // distance
        count = groups * distance
        chosen = spans[:count]
        spans = spans[count:]
        values = [generator.getrandbits(32) for _ in range(model.LANES)]

        # every lane keeps a value and its complement in each slot
        if rate != RATE_COARSE:
            kept = set()
            for span_x, quad_y in chosen:
                for x in range(8 * span_x, 8 * span_x + 8):
                    for y in (2 * quad_y, 2 * quad_y + 1):
                        for slot in layout.slots(x, y):
                            kept.add((model.lane_of(x, y), slot % 4, span_x // 2))
            assert len(kept) == model.LANES * 4 * 2, "distance %d keeps only %d lane slots" % (distance, len(kept))

        for start in range(0, count, distance):
            group = chosen[start:start + distance]
            beats += [kept_value_beat(values, span_x, quad_y) for span_x, quad_y in group]
            for span_x, quad_y in group:
                beat = span_beat(generator, span_x, quad_y)
                for quad in beat.quads:
                    quad.coverage = [0] * 4
                beats.append(beat)
    return set_last(beats)


def run_forwarding():
    generator = random.Random(71)
    script = Script("forwarding")
    setup_run(script, clear=0x5AC3963C)

    # overdraw kept exactly, at every distance and rate
    for rate in (RATE_4X, RATE_2X, RATE_1X, RATE_COARSE):
        script.tile(uniform_map(rate), forwarding_beats(generator, rate),
                    flags=vectors.TILE_NO_STALL | vectors.TILE_CHECK_BANKS)
    script.wait_done()

    # beats far apart, so the lane clocks stop and start again between them
    rates = stripe_map()
    spans = [span_beat(generator, index % 4, 6 + index // 4) for index in range(6)]
    beats = []
    for _ in range(4):
        for span in spans:
            beats += repeated_beats(span, 1, generator, coverage_chance=0.6)
    set_last(beats)
    gaps = [generator.randrange(14, 30) for _ in beats]
    script.tile(rates, beats, beat_gaps=gaps, flags=vectors.TILE_CHECK_BANKS)
    script.wait_done()

    # one stored sample merged twice, 1 and 4 cycles apart, each merge using the old value
    part = {RATE_4X: 0x2, RATE_2X: 0x4, RATE_1X: 0x2}
    for rate in (RATE_4X, RATE_2X, RATE_1X):
        rates = uniform_map(rate)
        fillers = [span_beat(generator, index, 14) for index in range(4)]
        for gap in (0, 3):
            pair = [span_beat(generator, 1, 4) for _ in range(2)]
            for beat in pair:
                for quad in beat.quads:
                    quad.coverage = [part[rate], 0x0, 0x0, part[rate]]
            beats = set_last(fillers + pair)
            flags = vectors.TILE_CHECK_BANKS | (vectors.TILE_NO_STALL if gap == 0 else 0)
            script.tile(rates, beats, beat_gaps=[0] * 5 + [gap], flags=flags)

        # the same with a span that shares the words between the two merges
        pair = [span_beat(generator, 1, 4) for _ in range(2)]
        shared = span_beat(generator, 1, 5)
        for beat in pair + [shared]:
            for quad in beat.quads:
                quad.coverage = [part[rate], part[rate], 0x0, 0x0]
        beats = set_last(fillers + [pair[0], shared, pair[1]])
        script.tile(rates, beats, flags=vectors.TILE_CHECK_BANKS | vectors.TILE_NO_STALL)
    script.wait_done()
    script.read_counters()
    return script


def run_edges():
    generator = random.Random(53)
    script = Script("edges")
    setup_run(script, clear=0x9C5A3E21)

    # partly covered pixels after a tile of another colour, each rate
    for rate in (RATE_4X, RATE_2X, RATE_1X, RATE_COARSE):
        rates = uniform_map(rate)
        script.tile(rates, full_tile(generator), flags=vectors.TILE_CHECK_BANKS)
        script.tile(rates, full_tile(generator, coverage_chance=1.0), flags=vectors.TILE_CHECK_BANKS)
    rates = stripe_map()
    script.tile(rates, full_tile(generator), flags=vectors.TILE_CHECK_BANKS)
    sparse = [span_beat(generator, span_x, quad_y, coverage_chance=1.0)
              for quad_y in range(0, 16, 3) for span_x in range(4)]
    script.tile(rates, set_last(sparse), flags=vectors.TILE_CHECK_BANKS)
    script.wait_done()

    # empty tile between two full ones
    script.tile(foveated_map(), full_tile(generator, coverage_chance=0.2))
    script.tile(foveated_map(), [empty_last_beat()])
    script.tile(foveated_map(), full_tile(generator, coverage_chance=0.2))
    script.tile(uniform_map(RATE_4X), [empty_last_beat(generator)], flags=vectors.TILE_CHECK_BANKS)
    beats = full_tile(generator, coverage_chance=0.2)[:-1] + [empty_last_beat(generator)]
    script.tile(stripe_map(), set_last(beats))
    script.wait_done()

    # beats that break the span packing
    rates = stripe_map()
    beats = []
    for quad_y in range(16):
        beats.append(Beat([full_quad(generator, quad_x, quad_y, random_coverage(generator)) for quad_x in (2, 3, 4, 5)]))
    for quad_y in range(0, 16, 2):
        for quad_x in range(0, 16, 2):
            block = [(quad_x, quad_y), (quad_x + 1, quad_y), (quad_x, quad_y + 1), (quad_x + 1, quad_y + 1)]
            beats.append(Beat([full_quad(generator, x, y, random_coverage(generator)) for x, y in block]))
    set_last(beats)
    script.tile(rates, beats, flags=vectors.TILE_CHECK_BANKS)

    beats = []
    for _ in range(40):
        quad_x = generator.randrange(16)
        quad_y = generator.randrange(16)
        first = full_quad(generator, quad_x, quad_y, random_coverage(generator, 0.6))
        second = full_quad(generator, quad_x, quad_y, random_coverage(generator, 0.6))
        other = full_quad(generator, 15 - quad_x, quad_y, random_coverage(generator, 0.6))
        slots = [first, other, second, junk_quad(generator)]
        generator.shuffle(slots)
        beats.append(Beat(slots))
    for _ in range(40):
        beats.append(scattered_beat(generator))
    set_last(beats)
    script.tile(foveated_map(), beats, flags=vectors.TILE_CHECK_BANKS)

    beats = []
    for _ in range(60):
        beat = scattered_beat(generator, count=4, coverage_chance=0.5)
        for slot in range(4):
            if generator.random() < 0.3:
                beat.quads[slot] = junk_quad(generator)
        beats.append(beat)
    set_last(beats)
    script.tile(random_map(generator), beats, flags=vectors.TILE_CHECK_BANKS)

    # corner and edge coarse quads, taps outside the tile
    rates = [RATE_COARSE if region_x in (0, 7) or region_y in (0, 7) else RATE_4X
             for region_y in range(8) for region_x in range(8)]
    script.tile(rates, full_tile(generator, coverage_chance=0.4))
    script.wait_done()
    script.read_counters()
    return script


def commit_race(script, generator, beat, weights):
    """A commit issued close to a tile boundary; the next tile takes either group whole."""
    for which, values in enumerate(weights):
        script.set_weights(which, values, commit=False)
    script.ahb_sync()
    first = script.tile(stripe_map(), full_tile(generator, coverage_chance=0.3))
    script.tile(stripe_map(), full_tile(generator, coverage_chance=0.3))
    script.wait_beat(first, beat)
    script.write(model.REG_COMMIT, 7)
    script.settle()
    script.wait_done()
    script.tile(stripe_map(), full_tile(generator, coverage_chance=0.3))
    script.wait_done()


def run_registers():
    generator = random.Random(67)
    script = Script("registers")
    script.pix_mode(vectors.PIX_HIGH)

    # reset values and unmapped addresses
    script.settle()
    script.read_status_settled()
    for offset in range(0, 0x54, 4):
        if offset in (model.REG_TILES, model.REG_LAST_TILE, model.REG_STATUS):
            continue
        script.read(offset)
    script.read(model.REG_TILES, expected=0)
    script.read(model.REG_LAST_TILE, expected=0)
    for offset in (0x054, 0x058, 0x100, 0x7FC, 0x800, 0xFFC):
        script.read(offset, expected=0)
    script.write(0x004, 0xFFFFFFFF)
    script.write(0x0FC, 0x12345678)
    script.read(0x004)
    script.read(0x0FC)

    # staging, reserved weight bits and ignored hsize
    for offset in range(model.REG_W4X_LO, model.REG_WCO_HI + 4, 4):
        script.write(offset, 0xFFFFFFFF)
        script.read(offset)
    script.read(model.REG_ACTIVE)
    script.write(model.REG_CLEAR + 1, 0xC0FFEE11, size=0)
    script.read(model.REG_CLEAR + 3, size=1)
    script.write(model.REG_COMMIT, 7)
    script.read(model.REG_COMMIT)
    script.read(model.REG_ERROR)
    for offset in range(model.REG_ACTIVE, model.REG_ACTIVE + 0x18, 4):
        script.read(offset)
    script.settle()

    # ERROR is write-one-to-clear
    script.write(model.REG_ERROR, 2)
    script.read(model.REG_ERROR)
    script.write(model.REG_ERROR, 0)
    script.read(model.REG_ERROR)
    script.write(model.REG_ERROR, 5)
    script.read(model.REG_ERROR)

    # accepted and refused sets, each checked on its own
    script.set_weights(model.SET_4X, (10, 20, 30, 196), commit=False)
    script.set_weights(model.SET_2X, (100, 100, 56, 0), commit=False)
    script.set_weights(model.SET_COARSE, (100, 50, 50, 50), commit=False)
    script.write(model.REG_COMMIT, 7)
    script.read(model.REG_ERROR)
    for offset in range(model.REG_ACTIVE, model.REG_ACTIVE + 0x18, 4):
        script.read(offset)
    script.write(model.REG_ERROR, 7)
    script.set_weights(model.SET_2X, (56, 200, 0, 0))
    script.set_weights(model.SET_COARSE, (255, 1, 0, 0), commit=False)
    script.set_weights(model.SET_4X, (256, 0, 0, 1), commit=False)
    script.write(model.REG_COMMIT, 5)
    script.read(model.REG_ERROR)
    script.set_weights(model.SET_4X, (511, 0, 0, 0), commit=False)
    script.write(model.REG_COMMIT, 1)
    script.read(model.REG_ERROR)
    script.set_weights(model.SET_2X, (0, 0, 128, 128), commit=False)
    script.write(model.REG_COMMIT, 2)
    script.read(model.REG_ERROR)
    script.set_weights(model.SET_4X, (0, 256, 0, 0))
    for offset in range(model.REG_ACTIVE, model.REG_ACTIVE + 0x18, 4):
        script.read(offset)
    script.write(model.REG_CLEAR, 0x01020304)
    script.settle()
    script.read_status_settled()
    records = [script.tile(stripe_map(), settings_tile_beats(generator), flags=vectors.TILE_CHECK_BANKS)
               for _ in range(2)]
    script.wait_done()
    script.read_counters()

    # ERROR clears only by a write of one, not by a later accepted set
    script.set_weights(model.SET_COARSE, (100, 100, 100, 100))
    script.read(model.REG_ERROR)
    script.set_weights(model.SET_COARSE, (64, 64, 64, 64))
    script.read(model.REG_ERROR)
    script.set_weights(model.SET_4X, (0, 0, 0, 0))
    script.set_weights(model.SET_4X, (128, 0, 0, 128))
    script.read(model.REG_ERROR)
    script.write(model.REG_ERROR, 4)
    script.read(model.REG_ERROR)
    script.write(model.REG_ERROR, 1)
    script.settle()

    # staging writes are no settings change
    for offset in range(model.REG_W4X_LO, model.REG_WCO_HI + 4, 4):
        script.write(offset, 0x00100010 * (offset // 4))
    script.read(model.REG_STATUS, mask=vectors.STATUS_PENDING, expected=0, idle=1)

    # a settings change is pending while it crosses
    script.write(model.REG_CLEAR, 0x04030201)
    script.read(model.REG_STATUS, mask=vectors.STATUS_PENDING, expected=vectors.STATUS_PENDING, idle=1)
    script.settle()

    # back-to-back transfers and another subordinate's wait states
    script.write(model.REG_W4X_LO, 0x00110022)
    script.read(model.REG_W4X_LO)
    script.write(model.REG_W4X_HI, 0x00330044)
    script.write(model.REG_W2X_LO, 0x00550066)
    script.read(model.REG_W4X_HI)
    script.read(model.REG_W2X_LO)
    script.other(3, data=0x00DEAD00)
    script.write(model.REG_CLEAR, 0x0A0B0C0D)
    script.other(0, write=False)
    script.read(model.REG_CLEAR)
    script.other(2, data=0x00FACE00)
    script.read(model.REG_CLEAR)
    script.other(4)
    script.write(model.REG_W2X_HI, 0x00770088)
    script.read(model.REG_W2X_HI)
    script.settle()

    # commits racing a tile boundary
    weights = [((96, 32, 32, 96), (192, 64, 0, 0), (120, 56, 56, 24)),
               ((64, 64, 64, 64), (128, 128, 0, 0), (144, 48, 48, 16)),
               ((40, 88, 88, 40), (32, 224, 0, 0), (176, 32, 32, 16)),
               ((80, 48, 48, 80), (224, 32, 0, 0), (100, 60, 60, 36))]
    for beat, values in zip((10, 30, 45, 63), weights):
        commit_race(script, generator, beat, values)
    script.read_counters()

    # a commit reaching the core while it sends the settings words of a tile start
    for delay in range(6):
        script.set_weights(model.SET_2X, (160 - 16 * delay, 96 + 16 * delay, 0, 0))
        script.settle()
        script.set_weights(model.SET_4X, (48 + 8 * delay, 80, 80, 48 - 8 * delay), commit=False)
        script.ahb_sync()
        script.tile(stripe_map(), full_tile(generator, coverage_chance=0.3))
        script.wait_hclk(delay)
        script.write(model.REG_COMMIT, 1 << model.SET_4X)
        script.settle()
        script.wait_done()
        script.tile(stripe_map(), full_tile(generator, coverage_chance=0.3))
        script.wait_done()
    script.read_counters()

    # ENABLE holds new tiles
    script.write(model.REG_CTRL, 0)
    script.read(model.REG_CTRL)
    script.settle()
    held = script.tile(stripe_map(), full_tile(generator, coverage_chance=0.3))
    script.wait_cycles(600)
    script.not_started(held)
    script.write(model.REG_CTRL, 1)
    script.settle()
    script.wait_done()
    script.read_counters()

    # tile numbers reported back
    for number in (0xFFFF, 0x8001, 0x0000, 0x1234):
        script.tile(foveated_map(), [empty_last_beat(generator)], number=number)
        script.wait_done()
        script.read_counters()
    return script


def run_random(seed):
    generator = random.Random(1000 + seed)
    script = Script("random_%d" % seed)
    setup_run(script, clear=generator.getrandbits(32))

    for block in range(5):
        script.pix_mode(vectors.PIX_RANDOM, generator.choice((0, 20, 50, 80)), generator.getrandbits(16) | 1)
        for _ in range(generator.randrange(2, 4)):
            rates = random_map(generator, weights=generator.choice(((1, 1, 1, 1), (4, 1, 1, 1), (1, 1, 1, 4))))
            kind = generator.randrange(4)
            if kind == 0:
                beats = full_tile(generator, coverage_chance=generator.random(), order="shuffle")
            elif kind == 1:
                beats = [scattered_beat(generator, generator.randrange(1, 5), generator.random())
                         for _ in range(generator.randrange(1, 80))]
            elif kind == 2:
                beats = full_tile(generator, coverage_chance=0.3)
                beats += [scattered_beat(generator) for _ in range(20)]
                beats += [collision_beat(generator) for _ in range(20)]
            else:
                beats = [empty_last_beat(generator)]
            set_last(beats)
            gaps = [generator.choice((0, 0, 0, 1, 3)) for _ in beats]
            script.tile(rates, beats, gap=generator.randrange(4), beat_gaps=gaps,
                        setup_gap=generator.randrange(6), flags=vectors.TILE_CHECK_BANKS)
            for _ in range(generator.randrange(3)):
                script.read(generator.choice([model.REG_CLEAR, model.REG_W4X_LO, model.REG_WCO_HI,
                                              model.REG_ACTIVE + 4 * generator.randrange(6), model.REG_ERROR]),
                            idle=generator.randrange(3))
        script.wait_done()
        script.read_counters()

        # new settings between blocks
        for which in range(3):
            if which == model.SET_2X:
                first = generator.randrange(257)
                values = (first, 256 - first, 0, 0)
            else:
                cuts = sorted(generator.randrange(257) for _ in range(3))
                values = (cuts[0], cuts[1] - cuts[0], cuts[2] - cuts[1], 256 - cuts[2])
            if generator.random() < 0.2:
                values = (values[0] + 1,) + values[1:]
            script.set_weights(which, values, commit=False)
        script.write(model.REG_COMMIT, generator.choice((1, 2, 4, 7, 7)))
        if generator.random() < 0.5:
            script.write(model.REG_CLEAR, generator.getrandbits(32))
        script.read(model.REG_ERROR)
        script.write(model.REG_ERROR, 7)
        script.settle()
    script.pix_mode(vectors.PIX_HIGH)
    return script


RUNS = {
    "workload": run_workload,
    "resets": run_resets,
    "reset_settings": run_reset_settings,
    "backpressure": run_backpressure,
    "seams": run_seams,
    "edges": run_edges,
    "forwarding": run_forwarding,
    "registers": run_registers,
    "random_1": lambda: run_random(1),
    "random_2": lambda: run_random(2),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.runs:
        script = RUNS[name]()
        commands, entries, banks = script.finish(arguments.out)
        print("%-14s %5d commands %5d expected beats %6d bank words" % (name, commands, entries, banks))


if __name__ == "__main__":
    main()
