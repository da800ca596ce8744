"""Ingress order and steering, window credits, egress order and the bank swap."""

from collections import namedtuple

import numpy as np

from combiner import PORTS, SUBCARRIERS_PER_PRB, combine, egress_beats, decode_egress_tag
from stimulus import Xorshift32, symbol_samples

PRBS = 273
GROUPS = 35
PARTITIONS = 4
PAIRS = 6
GROUP_PRBS = 8
WINDOW_PRBS = 4
PRB_BEATS = PORTS * PAIRS
SYMBOL_BEATS = PRBS * PRB_BEATS
WINDOW_CREDITS = 2
PACKET_BEATS = 4

WeightSet = namedtuple("WeightSet", "real imag exponent")
Window = namedtuple("Window", "partition group first_prb prbs")


def group_of(prb):
    return prb // GROUP_PRBS


def partition_of(prb):
    return prb >> 3 & 3


def group_prbs(group):
    first = group * GROUP_PRBS
    return range(first, min(first + GROUP_PRBS, PRBS))


def partition_groups(partition):
    return range(partition, GROUPS, PARTITIONS)


# Ingress tags

def ingress_tag(prb, port, pair, symbol, muted_next=False):
    return prb | port << 9 | pair << 13 | symbol << 16 | int(muted_next) << 20


def decode_ingress_tag(tag):
    return {
        "prb": tag & 0x1FF,
        "port": tag >> 9 & 0xF,
        "pair": tag >> 13 & 0x7,
        "symbol": tag >> 16 & 0xF,
        "muted_next": tag >> 20 & 1,
    }


def symbol_tags(symbol, muted_next=False):
    """tuser of every beat of one symbol, in the order they must arrive.

    The muted flag is carried on every beat of the symbol, although only
    the tlast beat is read.
    """
    prb, port, pair = np.meshgrid(np.arange(PRBS), np.arange(PORTS), np.arange(PAIRS), indexing="ij")
    return ingress_tag(prb, port, pair, symbol, muted_next).reshape(-1)


# Windows and credits

def opens_window(tag):
    fields = decode_ingress_tag(tag)
    return fields["port"] == 0 and fields["pair"] == 0 and fields["prb"] % WINDOW_PRBS == 0


def closes_window(tag):
    fields = decode_ingress_tag(tag)
    last_prb = fields["prb"] % WINDOW_PRBS == WINDOW_PRBS - 1 or fields["prb"] == PRBS - 1
    return fields["port"] == PORTS - 1 and fields["pair"] == PAIRS - 1 and last_prb


def symbol_windows():
    """Windows of one symbol in stream order; group 34 is one window of one PRB."""
    windows = []
    for first in range(0, PRBS, WINDOW_PRBS):
        count = min(WINDOW_PRBS, PRBS - first)
        windows.append(Window(partition_of(first), group_of(first), first, count))
    return windows


class WindowCredits:
    """Credits the steering holds for each partition."""

    def __init__(self):
        self.credits = [WINDOW_CREDITS] * PARTITIONS

    def can_send(self, tag):
        partition = partition_of(tag & 0x1FF)
        return not opens_window(tag) or self.credits[partition] > 0

    def send(self, tag):
        if not self.can_send(tag):
            raise ValueError(f"beat {tag:06x} opens a window without a credit")
        if opens_window(tag):
            self.credits[partition_of(tag & 0x1FF)] -= 1

    def release(self, partition):
        if self.credits[partition] == WINDOW_CREDITS:
            raise ValueError(f"partition {partition} returned a credit it did not take")
        self.credits[partition] += 1


# Egress of one symbol

def partition_egress(partition, symbol, samples, weights, out_shift):
    """Egress beats of one partition for one symbol, in subcarrier order.

    samples is the (I, Q) pair from stimulus.symbol_samples and weights a
    WeightSet, or None before the first swap.
    """
    samples_i, samples_q = samples
    beats = []
    for group in partition_groups(partition):
        prbs = group_prbs(group)
        x_i = samples_i[prbs.start:prbs.stop].reshape(-1, PORTS)
        x_q = samples_q[prbs.start:prbs.stop].reshape(-1, PORTS)
        if weights is None:
            out_i, out_q = combine(x_i, x_q, None, None, 0, out_shift)
        else:
            out_i, out_q = combine(x_i, x_q, weights.real[group], weights.imag[group],
                                   weights.exponent[group], out_shift)
        for index in range(len(x_i)):
            prb = prbs.start + index // SUBCARRIERS_PER_PRB
            subcarrier = index % SUBCARRIERS_PER_PRB
            beats.extend(egress_beats(prb, subcarrier, symbol, out_i[index], out_q[index]))
    return beats


def symbol_egress(symbol, samples, weights, out_shift):
    return [partition_egress(p, symbol, samples, weights, out_shift) for p in range(PARTITIONS)]


def run_egress(symbol_numbers, seed, weight_sets, sets_used, out_shift):
    """Per-partition egress beats of a run of symbols from one generator seed.

    sets_used gives the index into weight_sets for each symbol, or None
    (see symbol_weight_sets).
    """
    generator = Xorshift32(seed)
    per_partition = [[] for _ in range(PARTITIONS)]
    for symbol, used in zip(symbol_numbers, sets_used):
        weights = None if used is None else weight_sets[used]
        samples = symbol_samples(generator)
        for partition in range(PARTITIONS):
            per_partition[partition] += partition_egress(partition, symbol, samples, weights, out_shift)
    return per_partition


def tag_expectations(per_partition):
    """tuser -> list of tdata in order of occurrence, over all partitions."""
    expected = {}
    for beats in per_partition:
        for tag, data, _ in beats:
            expected.setdefault(tag, []).append(data)
    return expected


# Merge

def packets(beats):
    return [beats[i:i + PACKET_BEATS] for i in range(0, len(beats), PACKET_BEATS)]


def merge_round_robin(per_partition):
    """One legal merge: every partition always ready, whole packets in turn."""
    queues = [packets(beats) for beats in per_partition]
    merged = []
    partition = 0
    while any(queues):
        if queues[partition]:
            merged.extend(queues[partition].pop(0))
        partition = (partition + 1) % PARTITIONS
    return merged


def split_merged(beats):
    """Per-partition sequences of an observed egress stream.

    Raises ValueError when a packet is broken up or its beats are out of
    layer-pair order or tlast is misplaced.
    """
    per_partition = [[] for _ in range(PARTITIONS)]
    if len(beats) % PACKET_BEATS:
        raise ValueError("stream ends inside a packet")
    for start in range(0, len(beats), PACKET_BEATS):
        packet = beats[start:start + PACKET_BEATS]
        head = decode_egress_tag(packet[0][0])
        for pair, (tag, _, last) in enumerate(packet):
            fields = decode_egress_tag(tag)
            same = all(fields[key] == head[key] for key in ("prb", "subcarrier", "symbol"))
            if not same or fields["layer_pair"] != pair or last != (pair == PACKET_BEATS - 1):
                raise ValueError(f"broken packet at beat {start + pair}")
        per_partition[partition_of(head["prb"])].extend(packet)
    return per_partition


# Bank swap

def starts_slot(symbol_numbers, index):
    """A symbol starts a slot when it is the first since reset or its number is
    not greater than that of the symbol sent before it."""
    return index == 0 or symbol_numbers[index] <= symbol_numbers[index - 1]


def marked_symbols(symbol_numbers, strobes, ready):
    """Indices of the symbols whose windows start a new weight set.

    symbol_numbers lists the symbol field of each symbol sent since reset, in
    order (muted symbols are not sent). A strobe or a set becoming ready is
    placed by the count of ingress beats accepted before it. The first symbol
    that starts a slot at or after a strobe that found a complete set waiting
    is marked.
    """
    MARKED, READY, STROBE, START = range(4)
    events = [(position, READY) for position in ready]
    events += [(position, STROBE) for position in strobes]
    for index in range(len(symbol_numbers)):
        start = index * SYMBOL_BEATS
        events.append((start, START, index))

        # marking ends once partition 3 has its marked beat (PRB 24)
        events.append((start + 3 * GROUP_PRBS * PRB_BEATS + 1, MARKED))
    events.sort(key=lambda event: event[:2])

    waiting = armed = marking = False
    marks = []
    for event in events:
        kind = event[1]
        if kind == READY:
            if waiting or armed or marking:
                raise ValueError(f"set ready at beat {event[0]} before the previous swap")
            waiting = True
        elif kind == STROBE and waiting:
            waiting, armed = False, True
        elif kind == START and armed and starts_slot(symbol_numbers, event[2]):
            marks.append(event[2])
            armed, marking = False, True
        elif kind == MARKED:
            marking = False
    return marks


def symbol_weight_sets(symbol_count, marks):
    """Weight set index used by each symbol, None before the first swap."""
    sets = []
    current = None
    for index in range(symbol_count):
        if index in marks:
            current = marks.index(index)
        sets.append(current)
    return sets
