"""Cycle model of the decode window: schedule, decoder pipelines, lanes, crossbar and early stop.

Window cycle W of every constant below is counted at the slice and crossbar input
registers, with W = 0 in the first cycle that the decoding set holds the frame.
"""

from collections import deque
from dataclasses import dataclass
from functools import lru_cache

from . import component, gf
from .frame import flip, frame_syndromes
from .layout import COMPONENTS, SLICES, element_location

DECODERS = 2
LOCAL_COMPONENTS = COMPONENTS // SLICES
LANES = SLICES * DECODERS
WINDOW_CYCLES = 128
STOP_CYCLE = 114
DISCARD_CYCLE = 121
FLUSH_CYCLE = 123
PIPELINE_STAGES = 5
FOLD_DELAY = 4
FOLD_PORTS = 2
CREDITS = 4
HISTORY = 32
STALE_AGE = HISTORY - 2

# early stop, as the top samples the status of the slices and the crossbar
SAMPLE_FIRST = 4
SAMPLE_LAST = 109
SLICE_STATUS_DELAY = 3
CROSSBAR_STATUS_DELAY = 2
SETTLED_SAMPLES = 8
QUIET_DELAY = 4


@lru_cache(maxsize=1 << 16)
def corrections(index, syndrome):
    """Positions of a component decode in the order the decoder sends them."""
    outcome = component.decode(index, syndrome)
    if outcome.kind == component.ONE:
        return outcome.positions
    if outcome.kind != component.TWO:
        return ()
    s1, s3 = component.unpack(syndrome)
    cube = gf.power(s1, 3)
    root = gf.solve_quadratic(gf.divide(s3 ^ cube, cube))
    first = gf.LOG[gf.multiply(s1, root ^ 1)]
    second = gf.LOG[gf.multiply(s1, root)]
    return first, second


@dataclass(frozen=True)
class Correction:
    component: int
    position: int
    time: int

    @property
    def place(self):
        return element_location(self.component, self.position)

    @property
    def bank(self):
        return self.place[1] // LOCAL_COMPONENTS


@dataclass
class Read:
    component: int
    time: int
    positions: tuple
    nonzero: bool


class Decoder:
    def __init__(self, slice_index, index):
        self.slice_index = slice_index
        self.index = index
        self.length = len(range(index, LOCAL_COMPONENTS, DECODERS))
        self.credit = False
        self.start()

    def start(self):
        self.position = 0
        self.passes = 0
        self.stages = [None] * PIPELINE_STAGES
        self.second = False
        self.credits = CREDITS
        self.credits_open = True
        self.output = None

    def component(self):
        return self.slice_index * LOCAL_COMPONENTS + self.index + DECODERS * self.position

    def idle(self):
        stage5 = self.stages[-1]
        return (
            not any(read is not None and read.nonzero for read in self.stages[:-1])
            and not (stage5 is not None and stage5.positions)
            and self.output is None
            and not self.credit
            and self.credits == CREDITS
        )


@dataclass
class WindowResult:
    words: list
    syndromes: list
    passes: int

    @property
    def uncorrectable(self):
        return any(self.syndromes)


class Window:
    """Decodes frames in consecutive windows, keeping the crossbar state from one to the next.

    rotation is the bank that the fold slots serve first in window cycle 0. It stays the
    same for frames that follow each other without a gap, because a window is a multiple
    of four cycles long.
    """

    def __init__(self, rotation=0):
        self.rotation = rotation
        self.last_pick = [-1] * SLICES
        self.history = [deque([None] * HISTORY, maxlen=HISTORY) for _ in range(SLICES)]
        self.decoders = [[Decoder(s, d) for d in range(DECODERS)] for s in range(SLICES)]

    def decode(self, words, pass_limit=0, early_stop=True):
        words = list(words)
        syndromes = frame_syndromes(words)
        decoders = self.decoders
        lanes = [deque() for _ in range(LANES)]
        crossbar_credit = [False] * LANES
        winners = [None] * SLICES
        folds = {}
        accepted = {}
        writes = [None] * SLICES
        open_slices = [True] * SLICES
        slice_idle = {}
        crossbar_idle = {}
        settled_run = 0
        quiet_cycle = None
        h = component.H

        for decoder in (d for row in decoders for d in row):
            decoder.start()

        for cycle in range(WINDOW_CYCLES):

            # folds visible
            for entry in folds.pop(cycle, ()):
                syndromes[entry.component] ^= h[entry.position]
                syndromes[entry.position] ^= h[entry.component]

            # status of this cycle
            arriving = accepted.get(cycle - 3, ())
            for s in range(SLICES):
                local = syndromes[s * LOCAL_COMPONENTS:(s + 1) * LOCAL_COMPONENTS]
                slice_idle[s, cycle] = (
                    not any(local)
                    and all(decoder.idle() for decoder in decoders[s])
                    and not any(s in (e.component // LOCAL_COMPONENTS, e.position // LOCAL_COMPONENTS)
                                for e in arriving)
                    and not any(e.bank == s for e in arriving)
                    and writes[s] is None
                )
            crossbar_idle[cycle] = (
                not any(lanes)
                and not any(winners)
                and not accepted.get(cycle - 1)
                and not accepted.get(cycle - 2)
            )

            # early stop
            if early_stop and quiet_cycle is None and SAMPLE_FIRST <= cycle <= SAMPLE_LAST:
                settled = (
                    all(slice_idle[s, cycle - SLICE_STATUS_DELAY] for s in range(SLICES))
                    and crossbar_idle[cycle - CROSSBAR_STATUS_DELAY]
                )
                settled_run = settled_run + 1 if settled else 0
                if settled_run == SETTLED_SAMPLES:
                    quiet_cycle = cycle + QUIET_DELAY

            # slices: sends and reads
            plan = {}
            for s in range(SLICES):
                for decoder in decoders[s]:
                    stage5 = decoder.stages[-1]
                    pending = stage5 is not None and bool(stage5.positions)
                    credit = decoder.credit
                    ready = decoder.credits != 0 or (credit and decoder.credits_open)
                    send = pending and ready
                    last = decoder.second or (pending and len(stage5.positions) == 1)
                    advance = not pending or (send and last)
                    limited = pass_limit and decoder.position == 0 and decoder.passes == pass_limit
                    read = open_slices[s] and advance and not limited
                    plan[s, decoder.index] = (credit, send, last, advance, read)

            # crossbar: stale heads, decisions, fold slots and picks
            stale = [bool(lane) and (cycle + 1 - lane[0].time) % WINDOW_CYCLES >= STALE_AGE for lane in lanes]
            request = [False] * SLICES
            for b, winner in enumerate(winners):
                if winner is None:
                    continue
                age = (cycle - winner.time) % WINDOW_CYCLES
                place = winner.place
                seen = any(self.history[b][k] == place for k in range(min(age + 2, HISTORY - 1) + 1))
                request[b] = age < STALE_AGE and not seen

            grant = [False] * SLICES
            load = [0] * SLICES
            first_bank = (self.rotation + cycle) % SLICES
            for rank in range(SLICES):
                b = (first_bank + rank) % SLICES
                if not request[b]:
                    continue
                x = winners[b].component // LOCAL_COMPONENTS
                y = winners[b].position // LOCAL_COMPONENTS
                load[x] += 1
                load[y] += 1
                if load[x] <= FOLD_PORTS and load[y] <= FOLD_PORTS:
                    grant[b] = True
                else:
                    load[x] -= 1
                    load[y] -= 1

            pop = list(stale)
            chosen = [None] * SLICES
            for b in range(SLICES):
                if cycle == FLUSH_CYCLE:
                    continue
                for n in range(1, LANES + 1):
                    lane = (self.last_pick[b] + n) % LANES
                    if lanes[lane] and not stale[lane] and lanes[lane][0].bank == b:
                        chosen[b] = lane
                        break
                free = not request[b] or grant[b]
                if free and chosen[b] is not None:
                    pop[chosen[b]] = True

            # crossbar edge
            decided = []
            for b in range(SLICES):
                taken = request[b] and grant[b]
                winner = winners[b]
                self.history[b].appendleft(winner.place if taken else None)
                if taken:
                    decided.append(winner)
                    folds.setdefault(cycle + FOLD_DELAY, []).append(winner)
                    flip(words, winner.component, winner.position)
                free = not request[b] or grant[b]
                if cycle == FLUSH_CYCLE:
                    winners[b] = None
                elif free:
                    winners[b] = None if chosen[b] is None else lanes[chosen[b]][0]
                    if chosen[b] is not None:
                        self.last_pick[b] = chosen[b]
            if decided:
                accepted[cycle] = decided

            for lane in range(LANES):
                if pop[lane]:
                    lanes[lane].popleft()
            for s in range(SLICES):
                for decoder in decoders[s]:
                    lane = s * DECODERS + decoder.index
                    if decoder.output is not None:
                        lanes[lane].append(decoder.output)
                    decoder.credit = crossbar_credit[lane]
                    crossbar_credit[lane] = pop[lane]
            if cycle == FLUSH_CYCLE:
                for lane in lanes:
                    lane.clear()

            # flip units, seen only by the early stop
            for s in range(SLICES):
                word = next((e.place[0] for e in arriving if e.bank == s), None)
                merged = word is not None and writes[s] == word
                writes[s] = None if merged else word

            # slice edge
            for s in range(SLICES):
                for decoder in decoders[s]:
                    credit, send, last, advance, read = plan[s, decoder.index]
                    stage5 = decoder.stages[-1]

                    if cycle == DISCARD_CYCLE:
                        decoder.output = None
                        decoder.second = False
                        decoder.credits_open = False
                        decoder.stages = [None] * PIPELINE_STAGES
                    else:
                        decoder.output = None
                        if send:
                            position = stage5.positions[1 if decoder.second else 0]
                            decoder.output = Correction(stage5.component, position, stage5.time)
                            decoder.second = not last
                        if decoder.credits_open:
                            decoder.credits += credit - send
                        if advance:
                            entry = None
                            if read:
                                i = decoder.component()
                                entry = Read(i, cycle, corrections(i, syndromes[i]), syndromes[i] != 0)
                            decoder.stages = [entry] + decoder.stages[:-1]

                    if read:
                        if decoder.position == 0:
                            decoder.passes += 1
                        decoder.position = (decoder.position + 1) % decoder.length

                if cycle in (STOP_CYCLE, quiet_cycle, DISCARD_CYCLE):
                    open_slices[s] = False

        return WindowResult(words, syndromes, decoders[0][0].passes)
