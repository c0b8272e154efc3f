"""Count RS decoder outcomes under the released erasure rule and the two candidate rules."""

import copy
import multiprocessing
import os
import random
import sys
import time

from model import channel
from model import make_cases
from model import rs
from model import transmitter
from model.iliamna_fec import IliamnaFec, received_codewords

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "build", "erasure_study", "study.txt")
PROCESSES = 6
CODES = (0, 1)
THRESHOLDS = (None, 2, 3)  # None keeps the case's own CONTROL
MINIMUM_EXACT = 20
TRIALS = 1000
WRONG_PROBABILITIES = (0.2, 0.5, 0.8)
EXTRA_ERRORS = (0, 1, 2)
MONTE_CARLO_THRESHOLD = 3
OUTCOMES = ("corrected", "failed", "miscorrected")


def code_t(rs_code):
    return 8 if rs_code == 0 else 4


# ERASURE RULES

released_rule = rs.erasure_positions


def errors_only_rule(reliabilities, t, threshold):
    weak = [i for i, reliability in enumerate(reliabilities) if reliability < threshold]
    if len(weak) >= 2 * t:
        return [], True
    return weak, False


def weakest_rule(reliabilities, t, threshold):
    weak = [i for i, reliability in enumerate(reliabilities) if reliability < threshold]
    if len(weak) > 2 * t:
        return [], True
    if len(weak) == 2 * t:
        left_out = max(weak, key=lambda i: (reliabilities[i], i))
        weak.remove(left_out)
    return weak, False


RULES = {"1.0": released_rule, "E": errors_only_rule, "W": weakest_rule}


def use_rule(name):
    rs.erasure_positions = RULES[name]


# OTHER CODE
# Same descriptor seed, cell effects, gains, noise and estimates as the case's block: the release draws are
# taken from the tag's generator in the same order, and the bytes that the other code adds come from a
# generator of their own.

def other_code_block(tag, description, modulation, carriers, symbols, lengths, rs_code=0, pass_limit=3,
                     settings=None, shape=None, checks=None):
    generator = random.Random(tag)
    released_t = code_t(rs_code)
    descriptor = make_cases.make_descriptor(generator, modulation, carriers, symbols, lengths, 1 - rs_code,
                                            pass_limit)
    settings = copy.deepcopy(settings) if settings is not None else channel.Channel()
    if shape is not None:
        shape(descriptor, settings, generator)

    drawn = [[generator.randrange(256) for _ in range(length - 2 * released_t)] for length in lengths]
    if any(length < 2 * descriptor.t + 1 for length in lengths):
        return make_cases.Block(description, [], [], descriptor, None, settings.snr_db, [], tag)
    extra = random.Random(tag + "/other code")
    messages = []
    for message, length in zip(drawn, descriptor.message_lengths):
        message = message[:length]
        messages.append(message + [extra.randrange(256) for _ in range(length - len(message))])

    sent = transmitter.encode(descriptor, messages)
    reception = channel.receive(sent.points, descriptor.modulation, settings, generator)
    descriptor.estimates = reception.estimates
    return make_cases.Block(description, descriptor.words(), channel.sample_words(reception.samples), descriptor,
                            sent, settings.snr_db, [], tag)


# CASE BLOCKS

case_store = {}


def case_of(name, other_code):
    key = (name, other_code)
    if key not in case_store:
        builder = make_cases.good_block
        if other_code:
            make_cases.good_block = other_code_block
        try:
            case_store[key] = make_cases.CASES[name]()
        finally:
            make_cases.good_block = builder
    return case_store[key]


def transmitted_blocks(other_code):
    """(case, block index) of every block that carries a message."""
    found = []
    skipped = []
    for name in make_cases.CASES:
        for index, block in enumerate(case_of(name, False).blocks):
            if block.sent is None:
                continue
            if case_of(name, other_code).blocks[index].sent is None:
                skipped.append((name, index))
            else:
                found.append((name, index))
    return found, skipped


def block_control(case, threshold):
    if threshold is None:
        return case.control
    return (case.control & ~3) | threshold


# BLOCK RUN

def run_block(task):
    name, index, other_code, threshold, rule = task
    case = case_of(name, other_code)
    block = case.blocks[index]
    control = block_control(case, threshold)
    use_rule(rule)
    model = IliamnaFec(control, keep_trace=True)
    model.run_block(block.descriptor_words, block.sample_words)
    result = model.results[-1]
    sent = block.sent
    t = sent.descriptor.t
    weak_threshold = model.control.threshold

    traces = [received_codewords(sent.descriptor, bits) for bits in result.bits]
    records = []
    for k, codeword in enumerate(result.codewords):
        message_length = sent.descriptor.message_lengths[k]
        if not codeword.decoded:
            outcome = "failed"
        elif bytes(codeword.data[:message_length]) == bytes(sent.codewords[k][:message_length]):
            outcome = "corrected"
        else:
            outcome = "miscorrected"

        last_decode = codeword.decoded_pass if codeword.decoded else result.passes
        exact_passes = []
        first_pass = None
        for pass_number in range(1, last_decode + 1):
            values, reliabilities = traces[pass_number - 1][k]
            weak = [reliability < weak_threshold for reliability in reliabilities]
            wrong = [value != sent_value for value, sent_value in zip(values, sent.codewords[k])]
            if sum(weak) == 2 * t:
                exact_passes.append(pass_number)
            if pass_number == 1:
                first_pass = (sum(weak), sum(w and x for w, x in zip(weak, wrong)),
                              sum(x and not w for w, x in zip(weak, wrong)))
        records.append({"outcome": outcome, "fallback": codeword.fallback, "exact_passes": exact_passes,
                        "first_pass": first_pass, "decoded_pass": codeword.decoded_pass})
    return task, result.passes, weak_threshold, records


# MONTE CARLO

def monte_carlo_cell(cell):
    rs_code, probability, extra_errors, lengths = cell
    t = code_t(rs_code)
    generator = random.Random(f"monte carlo/{rs_code}/{probability}/{extra_errors}")
    counts = {rule: dict.fromkeys(OUTCOMES, 0) for rule in RULES}
    usable = [length for length in lengths if length >= 2 * t + 1 + extra_errors]
    for trial in range(TRIALS):
        n = usable[trial % len(usable)]
        message = [generator.randrange(256) for _ in range(n - 2 * t)]
        codeword = rs.rs_encode(message, t)
        received = bytearray(codeword)
        reliabilities = [MONTE_CARLO_THRESHOLD] * n

        positions = generator.sample(range(n), 2 * t + extra_errors)
        for position in positions[:2 * t]:
            reliabilities[position] = generator.randrange(MONTE_CARLO_THRESHOLD)
            if generator.random() < probability:
                received[position] ^= generator.randrange(1, 256)
        for position in positions[2 * t:]:
            received[position] ^= generator.randrange(1, 256)

        for rule in RULES:
            use_rule(rule)
            ok, corrected, _, _ = rs.rs_decode(received, reliabilities, t, MONTE_CARLO_THRESHOLD)
            if not ok:
                outcome = "failed"
            elif corrected[:n - 2 * t] == codeword[:n - 2 * t]:
                outcome = "corrected"
            else:
                outcome = "miscorrected"
            counts[rule][outcome] += 1
    return cell[:3], counts


# REPORT

def threshold_label(threshold):
    if threshold is None:
        return "threshold of the case's own CONTROL"
    return f"threshold {threshold}"


def code_label(rs_code):
    return "t = 8 (rs_code 0)" if rs_code == 0 else "t = 4 (rs_code 1)"


def block_table(lines, rows, rs_code, threshold, blocks, codewords):
    lines.append(f"{code_label(rs_code)}, {threshold_label(threshold)}: {blocks} blocks, {codewords} codewords")
    lines.append(f"  {'rule':<5}{'corrected':>10}{'failed':>8}{'miscorr.':>10}{'fallback':>10}"
                 f"{'2t any pass':>13}{'2t pass 1':>11}{'  of these c/f/m':<18}{'passes':>8}")
    for rule in RULES:
        row = rows[rule]
        split = "/".join(str(row["first_" + outcome]) for outcome in OUTCOMES)
        lines.append(f"  {rule:<5}{row['corrected']:>10}{row['failed']:>8}{row['miscorrected']:>10}"
                     f"{row['fallback']:>10}{row['exact_any']:>13}{row['exact_first']:>11}  {split:<16}"
                     f"{row['passes']:>8}")
    lines.append("")


def empty_row():
    row = dict.fromkeys(OUTCOMES, 0)
    row.update({"fallback": 0, "exact_any": 0, "exact_first": 0, "passes": 0})
    row.update({"first_" + outcome: 0 for outcome in OUTCOMES})
    return row


def main():
    started = time.monotonic()
    lines = []

    # BLOCK LIST
    blocks = {}
    for other_code in (False, True):
        found, skipped = transmitted_blocks(other_code)
        for name, index in found:
            rs_code = case_of(name, other_code).blocks[index].descriptor.rs_code
            blocks.setdefault(rs_code, []).append((name, index, other_code))
        for name, index in skipped:
            lines.append(f"not run with the other code: {name}/block{index:02d} "
                         f"(a codeword length is below 2t + 1 for that code)")

    tasks = [(name, index, other_code, threshold, rule)
             for rs_code in CODES for threshold in THRESHOLDS for rule in RULES
             for name, index, other_code in blocks[rs_code]]

    with multiprocessing.Pool(PROCESSES) as pool:
        outputs = pool.map(run_block, tasks, chunksize=1)
        block_seconds = time.monotonic() - started

        # CHANNEL TABLES
        code_of = {(name, index, other_code): rs_code
                   for rs_code in CODES for name, index, other_code in blocks[rs_code]}
        tables = {}
        codewords = {}
        workload_passes = {}
        for (name, index, other_code, threshold, rule), passes, weak_threshold, records in outputs:
            rs_code = code_of[(name, index, other_code)]
            t = code_t(rs_code)
            table = tables.setdefault((rs_code, threshold), {"codewords": 0, "rows": {r: empty_row() for r in RULES}})
            row = table["rows"][rule]
            row["passes"] += passes
            if name == "workload":
                key = (rs_code, threshold, rule)
                workload_passes[key] = workload_passes.get(key, 0) + passes
            if rule == "1.0":
                table["codewords"] += len(records)
            for k, record in enumerate(records):
                row[record["outcome"]] += 1
                row["fallback"] += int(record["fallback"])
                row["exact_any"] += int(bool(record["exact_passes"]))
                if record["first_pass"][0] == 2 * t:
                    row["exact_first"] += 1
                    row["first_" + record["outcome"]] += 1
                entry = codewords.setdefault((rs_code, threshold or 0, name, index, other_code, k),
                                             {"weak_threshold": weak_threshold, "first": record["first_pass"]})
                entry[rule] = record

        lines.append("SECTIONS 1 TO 3: CASE BLOCKS THROUGH THE BLOCK MODEL")
        lines.append("Rules: 1.0 erases up to 2t weak bytes. E decodes 2t or more weak bytes for errors only with the")
        lines.append("fallback flag. W erases 2t - 1 of exactly 2t weak bytes, leaving out the most reliable one (the last")
        lines.append("one on a tie), with the fallback flag clear, and decodes above 2t for errors only with the flag.")
        lines.append("Every codeword length is kept for the other code. The weak_bytes case's own CONTROL sets threshold 3,")
        lines.append("so its blocks give the same figures under its own CONTROL and under threshold 3.")
        lines.append("Outcome of every codeword after all passes of its block. 2t any pass counts codewords that had")
        lines.append("exactly 2t weak bytes in a pass where they were decoded, 2t pass 1 those with exactly 2t weak bytes")
        lines.append("in pass 1, with their outcomes (corrected/failed/miscorrected). passes is the sum over the blocks.")
        lines.append("")
        for rs_code in CODES:
            for threshold in THRESHOLDS:
                table = tables[(rs_code, threshold)]
                block_table(lines, table["rows"], rs_code, threshold, len(blocks[rs_code]), table["codewords"])

        lines.append("Workload case passes (FIXED_PASSES is set in its CONTROL, so every block runs its pass limit):")
        for rs_code in CODES:
            for threshold in THRESHOLDS:
                counts = "  ".join(f"{rule} {workload_passes.get((rs_code, threshold, rule), 0)}" for rule in RULES)
                lines.append(f"  {code_label(rs_code)}, {threshold_label(threshold)}: {counts}")
        lines.append("")

        # CODEWORD LISTS
        def codeword_line(key):
            rs_code, threshold, name, index, other_code, k = key
            entry = codewords[key]
            weak, weak_wrong, strong_wrong = entry["first"]
            source = "other code" if other_code else "own code"
            outcomes = []
            for rule in RULES:
                record = entry[rule]
                text = f"{rule} {record['outcome']}"
                if record["outcome"] != "failed":
                    text += f" in pass {record['decoded_pass']}"
                if record["exact_passes"]:
                    text += f" (2t in pass {','.join(str(number) for number in record['exact_passes'])})"
                outcomes.append(text)
            return (f"  t = {code_t(rs_code)}, threshold {entry['weak_threshold']}, {name}/block{index:02d} "
                    f"codeword {k} ({source}): pass 1 {weak} weak, {weak_wrong} wrong weak, {strong_wrong} wrong strong"
                    f" | {'; '.join(outcomes)}")

        exact_keys = [key for key in sorted(codewords) if codewords[key]["first"][0] == 2 * code_t(key[0])
                      or any(codewords[key][rule]["exact_passes"] for rule in RULES)]
        lines.append("Codewords with exactly 2t weak bytes in some pass under some rule:")
        lines.extend(codeword_line(key) for key in exact_keys)
        lines.append("")

        differing_keys = [key for key in sorted(codewords)
                          if len({codewords[key][rule]["outcome"] for rule in RULES}) > 1
                          or any(codewords[key][rule]["outcome"] == "miscorrected" for rule in RULES)]
        lines.append("Codewords whose outcome differs between the rules or that some rule miscorrected:")
        lines.extend(codeword_line(key) for key in differing_keys)
        lines.append("")

        # SECTION 4 DECISION
        exact_counts = {}
        for key, entry in codewords.items():
            if entry["first"][0] == 2 * code_t(key[0]):
                exact_counts[key[0]] = exact_counts.get(key[0], 0) + 1
        few = [rs_code for rs_code in CODES if exact_counts.get(rs_code, 0) < MINIMUM_EXACT]
        for rs_code in CODES:
            lines.append(f"{code_label(rs_code)}: {exact_counts.get(rs_code, 0)} codeword runs with exactly 2t weak "
                         f"bytes in pass 1 over the three threshold settings")
        lines.append("")

        # SECTION 4
        monte_carlo_seconds = 0.0
        if few:
            section_started = time.monotonic()
            lengths = sorted({length for rs_code in CODES for name, index, other_code in blocks[rs_code]
                              for length in case_of(name, other_code).blocks[index].descriptor.lengths})
            cells = [(rs_code, probability, extra_errors, lengths)
                     for rs_code in CODES for probability in WRONG_PROBABILITIES for extra_errors in EXTRA_ERRORS]
            results = pool.map(monte_carlo_cell, cells, chunksize=1)
            monte_carlo_seconds = time.monotonic() - section_started

            lines.append("SECTION 4: CODEWORD MONTE CARLO OVER rs_decode")
            lines.append(f"Fewer than {MINIMUM_EXACT} such codewords for {', '.join(code_label(c) for c in few)}.")
            lines.append(f"{TRIALS} codewords per row, lengths cycled over {' '.join(str(n) for n in lengths)} "
                         f"(those of at least 2t + 1 + extra errors bytes), threshold {MONTE_CARLO_THRESHOLD}.")
            lines.append("Exactly 2t weak bytes with reliabilities drawn from 0 to 2, each wrong with probability p,")
            lines.append("and the extra errors in strong bytes of reliability 3. Every rule decodes the same received words.")
            lines.append("")
            for rs_code in CODES:
                lines.append(code_label(rs_code))
                lines.append(f"  {'p':>4}{'extra':>6}  {'rule':<5}{'corrected':>10}{'failed':>8}{'miscorr.':>10}")
                for (code, probability, extra_errors), counts in results:
                    if code != rs_code:
                        continue
                    for rule in RULES:
                        row = counts[rule]
                        lines.append(f"  {probability:>4}{extra_errors:>6}  {rule:<5}{row['corrected']:>10}"
                                     f"{row['failed']:>8}{row['miscorrected']:>10}")
                lines.append("")

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(OUTPUT), exist_ok=True)
    with open(OUTPUT, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)

    # The times go to stderr only, so that the written tables repeat exactly from run to run.
    sys.stderr.write(f"block runs: {len(tasks)} in {block_seconds:.0f} s, Monte Carlo {monte_carlo_seconds:.0f} s, "
                     f"total {time.monotonic() - started:.0f} s with {PROCESSES} processes\n")


if __name__ == "__main__":
    main()
