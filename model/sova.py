STATES = 64
METRIC_BITS = 12
METRIC_MASK = (1 << METRIC_BITS) - 1
METRIC_HALF = 1 << (METRIC_BITS - 1)
UNLIKELY = -768
SPREAD_LIMIT = 768 + 5 * 124

TRACEBACK = 32
UPDATE = 16
SEGMENT = 32
FIRST_TRIGGER = TRACEBACK + UPDATE + SEGMENT - 1


def signed_metric(value):
    value &= METRIC_MASK
    return value - (1 << METRIC_BITS) if value & METRIC_HALF else value


def parity(value):
    return bin(value).count("1") & 1


def butterfly_bits(butterfly):
    # coded bits of the branch from state 2j with input 0
    register = butterfly << 1
    return parity(register & 0o171), parity(register & 0o133)


BUTTERFLY_BITS = [butterfly_bits(j) for j in range(STATES // 2)]


def acs_step(metrics, llr0, llr1, diff_shift):
    """One trellis step. Returns new metrics, decisions and 2-bit differences by state."""
    branch = {
        (0, 0): llr0 + llr1,
        (0, 1): llr0 - llr1,
        (1, 0): -llr0 + llr1,
        (1, 1): -llr0 - llr1,
    }
    new = [0] * STATES
    decisions = [0] * STATES
    differences = [0] * STATES
    for j in range(STATES // 2):
        metric_even = metrics[2 * j]
        metric_odd = metrics[2 * j + 1]
        value = branch[BUTTERFLY_BITS[j]]
        for upper, sign in ((0, 1), (1, -1)):
            candidate_even = (metric_even + sign * value) & METRIC_MASK
            candidate_odd = (metric_odd - sign * value) & METRIC_MASK
            delta = signed_metric(candidate_odd - candidate_even)
            decision = 1 if delta > 0 else 0
            magnitude = (delta if decision else -delta) & METRIC_MASK
            state = j + 32 * upper
            new[state] = candidate_odd if decision else candidate_even
            decisions[state] = decision
            differences[state] = min(3, magnitude >> diff_shift)
    return new, decisions, differences


def initial_metrics():
    return [0] + [UNLIKELY & METRIC_MASK] * (STATES - 1)


def best_state(metrics):
    """Pairwise tree with modulo compares, ties to the lower state."""
    nodes = list(enumerate(metrics))
    while len(nodes) > 1:
        merged = []
        for left, right in zip(nodes[0::2], nodes[1::2]):
            merged.append(right if signed_metric(right[1] - left[1]) > 0 else left)
        nodes = merged
    return nodes[0][0]


def metric_spread(metrics):
    base = metrics[0]
    relative = [signed_metric(value - base) for value in metrics]
    return max(relative) - min(relative)


def predecessor(state, decision):
    return ((state & 31) << 1) | decision


def sweep(decisions, differences, state, top, bottom, emit_top, output):
    """Sweep from step top down to bottom along the path through state at top."""
    slots = [(0, 3)] * UPDATE
    for step in range(top, bottom - 1, -1):
        bit = state >> 5
        reliability = 3
        for slot_state, slot_delta in slots:
            if (slot_state >> 5) != bit:
                reliability = min(reliability, slot_delta)
        if step <= emit_top:
            output[step] = (bit, reliability)
        step_decisions = decisions[step]
        decision = step_decisions[state]
        started = (predecessor(state, 1 - decision), differences[step][state])
        advanced = [(predecessor(slot_state, step_decisions[slot_state]), slot_delta)
                    for slot_state, slot_delta in slots[:UPDATE - 1]]
        slots = [started] + advanced
        state = predecessor(state, decision)
    return state


def traceback(decisions, state, newest):
    for step in range(newest, newest - TRACEBACK, -1):
        state = predecessor(state, decisions[step][state])
    return state


def sova_decode(llr_pairs, diff_shift, trace=None):
    """Decode one pass. Returns (bit, reliability) for every step."""
    steps = len(llr_pairs)
    metrics = initial_metrics()
    decisions = []
    differences = []
    output = [None] * steps
    first = 0

    for step, (llr0, llr1) in enumerate(llr_pairs):
        metrics, step_decisions, step_differences = acs_step(metrics, llr0, llr1, diff_shift)
        decisions.append(step_decisions)
        differences.append(step_differences)
        assert metric_spread(metrics) <= SPREAD_LIMIT
        if trace is not None:
            trace.append(list(metrics))

        # SEGMENT
        if step >= FIRST_TRIGGER and (step - FIRST_TRIGGER) % SEGMENT == 0:
            state = traceback(decisions, best_state(metrics), step)
            sweep(decisions, differences, state, step - TRACEBACK, first, first + SEGMENT - 1, output)
            first += SEGMENT

    # FLUSH
    if steps > first:
        sweep(decisions, differences, 0, steps - 1, first, steps - 1, output)
    return output

