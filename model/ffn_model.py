import numpy as np

NEURONS = 32
CODE_ENTRIES = 32
COLUMNS = 1024
SLICES = 4
WORDS = 32
HIDDEN_BEATS = 16
TOKEN_BEATS = 17
RESULT_BEATS = 64
PREDICTOR_BEATS = 16
WEIGHT_BEATS = PREDICTOR_BEATS + NEURONS * WORDS
QUEUE_ENTRIES = 32
SLOTS = 4
PASS_CYCLES = 32
SCORE_CYCLES = 128
THRESHOLD_BITS = 21
CAP_MAX = 16


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def byte_list(value, count):
    return [to_signed(value >> (8 * i), 8) for i in range(count)]


def pack_bytes(values):
    word = 0
    for i, v in enumerate(values):
        word |= (int(v) & 0xFF) << (8 * i)
    return word


def clamp_cap(written):
    field = written & 0x1F
    return min(max(field, 1), CAP_MAX)


# COLUMN MAP

def global_column(slice_index, local):
    return 16 * (local // 4) + 4 * slice_index + (local % 4)


LOCAL_TO_GLOBAL = np.array([[global_column(s, j) for j in range(COLUMNS // SLICES)]
                            for s in range(SLICES)])


class Weights:
    def __init__(self, predictor, up, down):
        self.predictor = np.array(predictor, dtype=np.int64).reshape(NEURONS, CODE_ENTRIES)
        self.up = np.array(up, dtype=np.int64).reshape(NEURONS, COLUMNS)
        self.down = np.array(down, dtype=np.int64).reshape(NEURONS, COLUMNS)


class Settings:
    def __init__(self, threshold=0, cap=16, scale=None):
        self.threshold = to_signed(threshold, THRESHOLD_BITS)
        self.cap = clamp_cap(cap)
        self.scale = [0] * NEURONS if scale is None else [int(s) & 0xFFFF for s in scale]


# FUNCTION

def scores(weights, code):
    return [int(v) for v in weights.predictor @ np.array(code, dtype=np.int64)]


def select(score_list, settings):
    listed = []
    for n, s in enumerate(score_list):
        if s > settings.threshold and len(listed) < settings.cap:
            listed.append(n)
    return listed


def slice_up_sums(weights, hidden, neuron):
    hidden = np.array(hidden, dtype=np.int64)
    sums = []
    for s in range(SLICES):
        columns = LOCAL_TO_GLOBAL[s]
        partial = int(weights.up[neuron, columns] @ hidden[columns])
        assert -(1 << 23) <= partial < (1 << 23)
        sums.append(partial)
    return sums


def activation(up_sum, scale):
    rectified = max(up_sum, 0)
    return min(127, (rectified * scale + 32768) >> 16)


def token_result(weights, settings, hidden, code):
    listed = select(scores(weights, code), settings)
    result = np.zeros(COLUMNS, dtype=np.int64)
    for n in listed:
        up_sum = sum(slice_up_sums(weights, hidden, n))
        result += activation(up_sum, settings.scale[n]) * weights.down[n]
    result = ((result + (1 << 31)) % (1 << 32)) - (1 << 31)
    return listed, [int(v) for v in result]


# STREAM FORMATS

def token_beats(hidden, code):
    beats = [(pack_bytes(hidden[64 * b:64 * b + 64]), False) for b in range(HIDDEN_BEATS)]
    beats.append((pack_bytes(code), True))
    return beats


def result_beats(result):
    beats = []
    for k in range(RESULT_BEATS):
        word = 0
        for c in range(16):
            word |= (result[16 * k + c] & 0xFFFFFFFF) << (32 * c)
        beats.append(word)
    return beats


def frame(beats):
    """Split a beat stream into framed tokens, each (hidden, code) or None if discarded, with its beat count."""
    chunks = []
    current = []
    discarding = False
    for data, last in beats:
        current.append(data)
        if discarding or len(current) != TOKEN_BEATS:
            if last:
                chunks.append((None, len(current)))
                current = []
                discarding = False
            continue
        if not last:
            discarding = True
            continue
        hidden = []
        for word in current[:HIDDEN_BEATS]:
            hidden.extend(byte_list(word, 64))
        chunks.append(((hidden, byte_list(current[HIDDEN_BEATS], CODE_ENTRIES)), len(current)))
        current = []
    return chunks


def weight_beats(weights):
    beats = []
    for a in range(PREDICTOR_BEATS):
        data = 0
        for r in range(8):
            row = 8 * a + r
            n, q = row // 4, row % 4
            data |= pack_bytes(weights.predictor[n, 8 * q:8 * q + 8]) << (64 * r)
        beats.append((a, data))
    for n in range(NEURONS):
        for w in range(WORDS):
            data = 0
            for s in range(SLICES):
                columns = LOCAL_TO_GLOBAL[s][8 * w:8 * w + 8]
                data |= pack_bytes(weights.up[n, columns]) << (128 * s)
                data |= pack_bytes(weights.down[n, columns]) << (128 * s + 64)
            beats.append((PREDICTOR_BEATS + WORDS * n + w, data))
    return beats


def apply_weight_beat(weights, address, data):
    if address < PREDICTOR_BEATS:
        for r in range(8):
            row = 8 * address + r
            n, q = row // 4, row % 4
            weights.predictor[n, 8 * q:8 * q + 8] = byte_list(data >> (64 * r), 8)
    elif address < WEIGHT_BEATS:
        n, w = divmod(address - PREDICTOR_BEATS, WORDS)
        for s in range(SLICES):
            columns = LOCAL_TO_GLOBAL[s][8 * w:8 * w + 8]
            weights.up[n, columns] = byte_list(data >> (128 * s), 8)
            weights.down[n, columns] = byte_list(data >> (128 * s + 64), 8)


# ISSUE TIMING

class Timing:
    """Timing assumptions of the issue model, in clk cycles.

    A token's code is usable for scoring ingress_latency cycles after its last beat is taken,
    and scoring starts when the previous token's 128 scoring cycles are over. Neuron n's score
    completes 4(n+1) + score_offset cycles after the start, and a listed neuron can be picked
    from the next cycle on. The end marker follows neuron 31. The predictor stops while the queue
    holds 32 entries. Picks happen at cycles whose parity plus pick_phase is even, when the
    previous issue is 32 cycles old. A marker at the head passes at once, and with marker_cycle
    set it uses up that cycle's pick. A slot drains drain_latency cycles after its last issue (or
    its marker, for a token without issues), one token after another, in 64 cycles. A slot is
    held from beat 0 of its token to its last result beat, and a discarded token holds none.
    The result stream is taken at full rate.
    """

    def __init__(self, score_offset=1, pick_phase=0, ingress_latency=3, drain_latency=90,
                 marker_cycle=False):
        self.score_offset = score_offset
        self.pick_phase = pick_phase
        self.ingress_latency = ingress_latency
        self.drain_latency = drain_latency
        self.marker_cycle = marker_cycle


TIMING_VARIANTS = [Timing(o, p, i, d, m)
                   for o in (0, 2, 4)
                   for p in (0, 1)
                   for i in (2, 5)
                   for d in (70, 110)
                   for m in (False, True)]


def bank(neuron):
    return neuron % 4


def pick(queue, cycle, picker):
    """Return the neurons issued from the head of the queue and the idle-lane class."""
    ready = [e for e in queue[:3] if e[2] <= cycle]
    head = ready[0]
    second = ready[1] if len(ready) > 1 else None
    third = ready[2] if len(ready) > 2 else None

    def partner(entry):
        return (entry is not None and entry[1] is not None and entry[0] == head[0]
                and bank(entry[1]) != bank(head[1]))

    def collides(entry):
        return (entry is not None and entry[1] is not None and entry[0] == head[0]
                and bank(entry[1]) == bank(head[1]))

    if partner(second):
        return [0, 1], None
    if picker == "eco_a" and collides(second) and partner(third):
        return [0, 2], None
    return [0], "conflict" if collides(second) else "lone"


def issue_model(token_plan, picker="base", timing=None):
    """Run the list, picker and lanes over a stream of tokens offered back to back.

    token_plan holds one (listed neurons, beat count) pair per framed token in stream order,
    with None in place of the list for a discarded token.
    """
    timing = timing or Timing()
    accepted = [i for i, (listed, _) in enumerate(token_plan) if listed is not None]

    code_time = {}
    held = 0
    receiving = 0
    beat_in_token = 0
    scored = 0
    progress = None
    next_start = 0
    appends = []
    queue = []
    lanes_free = 0
    marker_time = {}
    last_issue = {}
    drain_order = []
    drain_free = 0
    drain_end = None
    issues = []
    last_beats = []
    counts = {"conflict": 0, "lone": 0}
    cycle = 0

    while len(last_beats) < len(accepted):
        assert cycle < 200000, "issue model did not finish"

        # INGRESS
        if receiving < len(token_plan):
            listed, beats = token_plan[receiving]
            if beat_in_token > 0 or listed is None or held < SLOTS:
                if beat_in_token == 0 and listed is not None:
                    held += 1
                beat_in_token += 1
                if beat_in_token == beats:
                    if listed is not None:
                        code_time[receiving] = cycle + timing.ingress_latency
                    receiving += 1
                    beat_in_token = 0

        # PREDICTOR
        if progress is None and scored < len(accepted):
            token = accepted[scored]
            if token in code_time and cycle >= max(code_time[token], next_start):
                progress = 0
        if progress is not None and len(queue) + len(appends) < QUEUE_ENTRIES:
            token = accepted[scored]
            progress += 1
            for n in token_plan[token][0]:
                if progress == 4 * (n + 1):
                    appends.append((token, n, cycle + timing.score_offset + 1))
            if progress == SCORE_CYCLES:
                appends.append((token, None, cycle + timing.score_offset + 1))
                progress = None
                next_start = cycle + 1
                scored += 1
        while appends and appends[0][2] <= cycle + 1:
            queue.append(appends.pop(0))

        # PICKER
        marker_passed = False
        while queue and queue[0][1] is None and queue[0][2] <= cycle:
            token = queue.pop(0)[0]
            marker_time[token] = cycle
            drain_order.append(token)
            marker_passed = True
        pick_allowed = not (marker_passed and timing.marker_cycle)
        if (pick_allowed and queue and queue[0][2] <= cycle and cycle >= lanes_free
                and (cycle + timing.pick_phase) % 2 == 0):
            taken, idle = pick(queue, cycle, picker)
            token = queue[0][0]
            neurons = [queue[k][1] for k in taken]
            for k in reversed(taken):
                queue.pop(k)
            issues.append((cycle, token, neurons))
            last_issue[token] = cycle
            lanes_free = cycle + PASS_CYCLES
            if idle:
                counts[idle] += PASS_CYCLES

        # DRAIN
        if drain_end is not None and cycle >= drain_end:
            last_beats.append(cycle)
            held -= 1
            drain_end = None
        if drain_end is None and drain_order and cycle >= drain_free:
            token = drain_order[0]
            ready = max(last_issue.get(token, marker_time[token]) + timing.drain_latency,
                        marker_time[token] + 8)
            if cycle >= ready:
                drain_order.pop(0)
                drain_end = cycle + RESULT_BEATS - 1
                drain_free = cycle + RESULT_BEATS
        cycle += 1

    return {
        "issues": issues,
        "conflict_stalls": counts["conflict"],
        "lone_issues": counts["lone"],
        "last_beats": last_beats,
    }


def issue_counts(token_plan, picker="base"):
    """Counts under the default timing, and whether every timing variant agrees on them."""
    nominal = issue_model(token_plan, picker)
    seen = set()
    for timing in TIMING_VARIANTS:
        run = issue_model(token_plan, picker, timing)
        seen.add((run["conflict_stalls"], run["lone_issues"]))
    return nominal, len(seen) == 1


def steady_cycles_per_token(last_beats, warmup=4):
    span = last_beats[warmup:]
    if len(span) < 2:
        return None
    return (span[-1] - span[0]) / (len(span) - 1)
