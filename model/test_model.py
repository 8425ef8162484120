# Reference model self-checks

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dht_model as dm
from gen_cases import Case, pad_of
from dht_model import hit_word, walk_entry

results = []


def check(name, got, want):
    ok = got == want
    results.append(ok)
    print(f"{'pass' if ok else 'FAIL'}  {name}" + ('' if ok else f': got {got!r}, want {want!r}'))


# Walk correction
check('walk, floor toward minus infinity', dm.corrected_time(500, 100, walk_entry(-3, 20)), 490)
check('walk, lowest time', dm.corrected_time(0, 511, walk_entry(31, 511)), -1006)
check('walk, highest time', dm.corrected_time(1023, 511, walk_entry(-32, -512)), 2046)

# Crossing timing
check('close of crossing 100', dm.close_cycle(0, 100), 352)
check('close at depth 12', dm.close_cycle(0, 100, 12), 340)
check('resync at 10 starts at 18', dm.resync_start(10), 18)
check('resync at 11 starts at 21', dm.resync_start(11), 21)
check('resync at 7 starts at 15', dm.resync_start(7), 15)

# Adjacency across sensors
check('pads adjacent across sensors', dm.adjacent(pad_of(0, 3, 3), pad_of(1, 4, 4)), True)
check('pads two rows apart', dm.adjacent(pad_of(0, 3, 3), pad_of(0, 5, 3)), False)


def hit(slot, pad, tot, time):
    return {'slot': slot, 'pad': pad, 'toa': 0, 'tot': tot, 'time': time}


# Clustering: chain, seed and order
hits = [hit(0, pad_of(0, 7, 0), 10, 100), hit(1, pad_of(0, 1, 1), 50, 300),
        hit(2, pad_of(0, 8, 1), 40, 104), hit(3, pad_of(0, 9, 2), 40, 109)]
clusters = dm.find_clusters(hits, 5)
check('chain of three forms one cluster', [c['slot'] for c in clusters], [2, 1])
check('tie on tot goes to the lower slot',
      [c['slot'] for c in dm.find_clusters([hit(0, 1, 30, 5), hit(1, 2, 30, 5)], 0)], [0])
check('tolerance is inclusive', len(dm.find_clusters([hit(0, 1, 1, 5), hit(1, 2, 1, 13)], 8)), 1)

# Residuals and the vertex test
check('residual saturates high', dm.residuals(2000, (-100) & 0xFFF)[0], 2047)
check('residual saturates low', dm.residuals(-1006, 1500)[0], -2048)
vertex = [[0] * 4 for _ in range(4)]
check('equal to the threshold is not late', dm.is_late([30, 40, 40, 40], vertex, 30), False)
check('one above the threshold is late', dm.is_late([31, 40, 40, 40], vertex, 30), True)
check('difference of 2047 is not saturated', dm.residuals(1000, (-1047) & 0xFFF)[0], 2047)
check('difference of 2048 saturates to 2047', dm.residuals(1001, (-1047) & 0xFFF)[0], 2047)
check('difference of -2048 is not saturated', dm.residuals(-648, 1400)[0], -2048)
check('difference of -2049 saturates to -2048', dm.residuals(-649, 1400)[0], -2048)
check('saturated 2047 is late against 2046', dm.is_late([2047] * 4, vertex, 2046), True)
check('saturated -2048 is not late against -2047', dm.is_late([-2048, 0, 0, 0], vertex, -2047), False)
uneven = [[-5, 12, 3, 7], [0] * 4, [0] * 4, [0] * 4]
check('largest vertex time of a z decides', dm.is_late([12 + 21, 40, 40, 40], uneven, 20), True)
check('largest vertex time, equal sum is not late', dm.is_late([12 + 20, 40, 40, 40], uneven, 20), False)

# Candidate word
check('candidate word', dm.candidate_word(0x123, 2, 1, 0xA5, -17), 0x1239A5FE)


def small_case():
    case = Case('selftest', 1)
    cycle = case.set_registers(16, 10, 4, 100, [[0] * 4 for _ in range(4)])
    pad = pad_of(0, 2, 2)
    for part in range(4):
        cycle = case.set_walk(cycle, part, pad, 0, 0, 0)
        cycle = case.set_walk(cycle, part, pad, 1, 0, 0)
        cycle = case.set_tof(cycle, part, pad, [100, 100, 100, 100])
    case.packet(cycle, 0x0000, 0x1)
    return case, pad


# Storing at the depth boundary
case, pad = small_case()
crossing = 200
last = 3 * (crossing + dm.WINDOW_DEPTH) - 1
case.hit(3 * crossing, 0, hit_word(crossing, pad, 400, 50))
case.hit(last, 0, hit_word(crossing, pad, 401, 51))
case.hit(last + 1, 0, hit_word(crossing, pad, 402, 52))
case.hit(last + 2, 0, hit_word(crossing + dm.WINDOW_DEPTH, pad, 103, 53))
case.hit(last + 3, 0, hit_word(crossing + dm.WINDOW_DEPTH + 5, pad, 404, 54))
close = dm.close_cycle(0, crossing)
case.accept(close + 20, crossing)
case.accept(close + 60, crossing + dm.WINDOW_DEPTH)
case.end(close + 100)
model = dm.run_stim(case.stim_text())
frame = [word for word, _ in model.frames[0]['alternatives'][0]]
check('D-1 late hit stored in slot 1', frame[:3],
      [0x80000000 | (crossing << 12) | 2, hit_word(crossing, pad, 400, 50), hit_word(crossing, pad, 401, 51)])
check('D late and ahead-of-X hits counted late', frame[3], 0xC0000000 | (2 << 16))
frame = [word for word, _ in model.frames[1]['alternatives'][0]]
check('hit of the new crossing is its slot 0', frame[:2],
      [0x80000000 | ((crossing + dm.WINDOW_DEPTH) << 12) | 1, hit_word(crossing + dm.WINDOW_DEPTH, pad, 103, 53)])
check('one entry for the late cluster', [e['words'] for e in model.entries],
      [[dm.candidate_word(crossing, 0, 0, pad, 401)]])
check('uncontended entry carries its close', model.entries[0]['close'], close)

# Serve band for an accept sent at once
case, pad = small_case()
crossing = 300
close = dm.close_cycle(0, crossing)
case.accept(close - 8, crossing)
case.accept(close + 40, crossing)
case.accept(dm.close_cycle(0, crossing + 18) - 3, crossing + 18)
case.end(close + 200)
model = dm.run_stim(case.stim_text())
check('accept at close-8 is empty', model.frames[0]['alternatives'][0][0][0], 0x8F000000 | (crossing << 12))
check('accept after the write is served', model.frames[1]['alternatives'][0][0][0], 0x80000000 | (crossing << 12))
check('accept inside the band has two alternatives', len(model.frames[2]['alternatives']), 2)

# Overwritten crossing
case, pad = small_case()
crossing = 100
case.accept(dm.close_cycle(0, crossing + 512) - 8, crossing)
case.accept(dm.close_cycle(0, crossing + 512) + 2, crossing)
case.end(dm.close_cycle(0, crossing + 512) + 200)
model = dm.run_stim(case.stim_text())
check('crossing still among the last 512', model.frames[0]['alternatives'][0][0][0] >> 24, 0x80)
check('crossing overwritten after 512 more', model.frames[1]['alternatives'][0][0][0] >> 24, 0x8F)

# Crossing 4095 after a resynchronization, just outside the written range
case, pad = small_case()
wrap = 4095
case.hit(3 * wrap, 0, hit_word(wrap, pad, 400, 50))
cycle = dm.close_cycle(0, wrap) + 20
case.accept(cycle, wrap)
case.resync(cycle + 30)
start = dm.resync_start(cycle + 30)
case.accept(dm.close_cycle(start, 2), wrap)
case.end(dm.close_cycle(start, 2) + 100)
model = dm.run_stim(case.stim_text())
check('crossing 4095 served before the resynchronization', model.frames[0]['alternatives'][0][0][0],
      0x80000000 | (wrap << 12) | 1)
check('crossing 4095 empty after it', [alt[0][0] for alt in model.frames[1]['alternatives']],
      [0x8F000000 | (wrap << 12)])

# Table write in run state
case, pad = small_case()
case.packet(600, 0x8000, walk_entry(1, 1))
case.accept(700, 10)
case.end(800)
model = dm.run_stim(case.stim_text())
check('table write in run state counted in other_drops', model.frames[0]['alternatives'][0][-2][0], 0xC0000001)

passed = sum(results)
print(f'{passed} of {len(results)} checks passed')
print('MODEL PASS' if passed == len(results) else 'MODEL FAIL')
sys.exit(0 if passed == len(results) else 1)
