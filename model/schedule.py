import argparse
import math
from dataclasses import dataclass, field

from .network import LAYERS

PIXEL_CYCLES = 16
ROW_START = 24
FIT_CYCLES = 5000
HANDOVER_CYCLES = 256
PACKET_CYCLES = 12


@dataclass
class Case:
    name: str
    lanes: int
    width: int
    height: int
    line_pixels: int
    x0: int
    frames: int = 2


@dataclass
class Job:
    layer: str
    row: int
    frame: int
    group: int
    start: int = None
    end: int = None

    @property
    def label(self):
        return f"{self.layer} {self.row}"


@dataclass
class Use:
    pool: str
    slot: int
    writer: Job
    readers: list = field(default_factory=list)
    in_place: bool = False


def pass_cycles(layer, lanes):
    _, _, terms, _, _, _ = LAYERS[layer]
    if layer == "mid_dw":
        return 3 * 9 + 4
    if layer == "head":
        return max(8 + 4, lanes // 4 * 8)
    return terms + 4


def passes(layer, width, lanes):
    _, cout, _, _, _, _ = LAYERS[layer]
    positions = {"stem": width // 2, "enc2": width // 4, "enc3": width // 8, "mid_dw": width // 8,
                 "mid_pw": width // 8, "dec2": width // 4, "dec1": width // 2, "head": width // 2}
    return math.ceil(positions[layer] * cout / lanes)


def deep_jobs(frame, group):
    g = group
    jobs = [("enc2", 2 * g), ("enc2", 2 * g + 1), ("enc3", g), ("mid_dw", g), ("mid_pw", g),
            ("dec2", 2 * g), ("dec1", 4 * g), ("head", 4 * g), ("dec1", 4 * g + 1), ("head", 4 * g + 1),
            ("dec2", 2 * g + 1), ("dec1", 4 * g + 2), ("head", 4 * g + 2), ("dec1", 4 * g + 3),
            ("head", 4 * g + 3)]
    return [Job(layer, row, frame, g) for layer, row in jobs]


class Schedule:
    def __init__(self, case):
        self.case = case
        self.lanes = case.lanes
        self.width = case.width
        self.rows1 = case.height // 2
        self.groups = case.height // 8
        self.busy = 0
        self.stem_lag = 0
        self.jobs = {}
        self.frame_last_pixel = {}
        self.last_label = {}

    def pixel_time(self, frame, line, x):
        frame_lines = self.case.height
        sensor_line = frame * frame_lines + line
        return (sensor_line * self.case.line_pixels + self.case.x0 + x + 1) * PIXEL_CYCLES

    def stem_ready(self, frame, row, index):
        positions = self.lanes // 8
        last_position = min((index + 1) * positions, self.width // 2) - 1
        column = 2 * last_position + 1
        word_end = min(4 * (column // 4) + 3, self.width - 1)
        return self.pixel_time(frame, 2 * row + 1, word_end)

    def run(self):
        case = self.case
        stem_queue = [(frame, row) for frame in range(case.frames) for row in range(self.rows1)]
        deep_queue = [job for frame in range(case.frames) for g in range(self.groups)
                      for job in deep_jobs(frame, g)]
        stem_job = None
        stem_index = 0
        deep_index = 0
        deep_pass = 0
        time = 0
        self.emit_end = 0
        self.head_order = []
        self.window_row_left = {}
        stem_passes = passes("stem", self.width, self.lanes)

        while stem_queue or stem_job or deep_index < len(deep_queue):

            # stem first whenever its columns are in
            if stem_job is None and stem_queue:
                frame, row = stem_queue.pop(0)
                stem_job = Job("stem", row, frame, row // 4)
                stem_index = 0
            if stem_job is not None:
                ready = self.stem_ready(stem_job.frame, stem_job.row, stem_index)
                if ready <= time:
                    self.stem_lag = max(self.stem_lag, time - ready)
                    if stem_index == 0:
                        stem_job.start = time
                        time += ROW_START
                    time += pass_cycles("stem", self.lanes)
                    self.busy += pass_cycles("stem", self.lanes)
                    stem_index += 1
                    if stem_index == stem_passes:
                        stem_job.end = time
                        self.jobs[("stem", stem_job.frame, stem_job.row)] = stem_job
                        stem_job = None
                    continue

            # otherwise the current deep job
            next_stem = self.stem_ready(stem_job.frame, stem_job.row, stem_index) if stem_job else None
            if deep_index < len(deep_queue):
                job = deep_queue[deep_index]
                ready = self.deep_ready(job)
                if ready is not None and ready <= time:
                    if deep_pass == 0:
                        job.start = time
                        time += ROW_START
                    cycles = pass_cycles(job.layer, self.lanes)
                    time += cycles
                    self.busy += cycles
                    deep_pass += 1
                    if deep_pass == passes(job.layer, self.width, self.lanes):
                        job.end = time
                        self.jobs[(job.layer, job.frame, job.row)] = job
                        if job.layer == "head":
                            self.head_order.append(job)
                            self.argmax(job)
                        deep_index += 1
                        deep_pass = 0
                    continue
                candidates = [t for t in (ready, next_stem) if t is not None]
            else:
                candidates = [next_stem] if next_stem is not None else []
            if not candidates:
                raise AssertionError(f"{case.name}: sequencer deadlock at {time}")
            time = max(time, min(candidates))

        self.end = time
        for frame in range(case.frames):
            self.frame_last_pixel[frame] = self.pixel_time(frame, case.height - 1, self.width - 1)
        return self

    def deep_ready(self, job):
        frame = job.frame
        if job.layer == "enc2":
            stem = self.jobs.get(("stem", frame, 2 * job.row + 1))
            return None if stem is None else stem.end
        if job.layer == "head":
            # a logit slot is free once the last window row that reads it has left
            previous = self.head_order[-2] if len(self.head_order) >= 2 else None
            if previous is None:
                return 0
            last = min(2 * previous.row + 1, self.case.height - 1)
            return self.window_row_left.get((previous.frame, last))
        return 0

    def argmax(self, head):
        frame, row = head.frame, head.row
        rows = [0] if row == 0 else [2 * row - 1, 2 * row]
        if row == self.rows1 - 1:
            rows.append(self.case.height - 1)
        start = max(head.end, self.emit_end)
        for y in rows:
            start += self.width
            self.window_row_left[(frame, y)] = start
        self.emit_end = start
        if row == self.rows1 - 1:
            self.last_label[frame] = start

    def job(self, layer, frame, row):
        return self.jobs[(layer, frame, row)]

    def uses(self):
        case = self.case
        uses = []
        stem_count = 0
        for frame in range(case.frames):
            rows1, rows2, rows3 = self.rows1, self.rows1 // 2, self.rows1 // 4

            # stem ring across frames
            for r in range(rows1):
                readers = [self.job("dec1", frame, r)]
                for q in {r // 2, (r + 1) // 2}:
                    if q < rows2 and 2 * q - 1 <= r <= 2 * q + 1:
                        readers.append(self.job("enc2", frame, q))
                uses.append(Use("stem ring", (stem_count + r) % 6, self.job("stem", frame, r), readers))
            stem_count += rows1

            # L2 slots and the dec1 buffer
            for q in range(rows2):
                readers = [self.job("enc3", frame, g) for g in range(rows3) if 2 * g - 1 <= q <= 2 * g + 1]
                readers.append(self.job("dec2", frame, q))
                uses.append(Use("L2", q % 3, self.job("enc2", frame, q), readers))
            for g in range(rows3):
                dec1 = [self.job("dec1", frame, r) for r in (4 * g, 4 * g + 1)]
                uses.append(Use("L2", (2 * g) % 3, self.job("dec2", frame, 2 * g), dec1, in_place=True))
                dec1 = [self.job("dec1", frame, r) for r in (4 * g + 2, 4 * g + 3)]
                uses.append(Use("L2", (2 * g - 1) % 3, self.job("dec2", frame, 2 * g + 1), dec1))
            for r in range(rows1):
                uses.append(Use("dec1 buffer", 0, self.job("dec1", frame, r), [self.job("head", frame, r)]))

            # L3 slots
            for g in range(rows3):
                readers = [self.job("mid_dw", frame, k) for k in (g, g + 1, g + 2) if k < rows3]
                uses.append(Use("L3", g % 3, self.job("enc3", frame, g), readers))
                uses.append(Use("L3", (g + 1) % 3, self.job("mid_dw", frame, g),
                                [self.job("mid_pw", frame, g)], in_place=True))
                dec2 = [self.job("dec2", frame, r) for r in (2 * g, 2 * g + 1)]
                uses.append(Use("L3", (g + 1) % 3, self.job("mid_pw", frame, g), dec2, in_place=True))

            # logit rows, read by the argmax as window rows leave
            for i in range(rows1):
                last = min(2 * i + 1, case.height - 1)
                use = Use("logit rows", i % 2, self.job("head", frame, i), [])
                use.read_end = self.window_row_left[(frame, last)]
                use.reader_label = f"window row {last}"
                uses.append(use)
        return uses

    def check(self):
        by_slot = {}
        for use in self.uses():
            by_slot.setdefault((use.pool, use.slot), []).append(use)
        records = []
        for (pool, slot), chain in by_slot.items():
            chain.sort(key=lambda u: (u.writer.start, u.writer.end))
            for current, following in zip(chain, chain[1:] + [None]):
                readers = list(current.readers)
                in_place = following is not None and following.in_place and following.writer in readers
                if in_place:
                    readers = [r for r in readers if r is not following.writer]
                read_end, reader = self.last_read(current, readers)
                record = dict(pool=pool, slot=slot, occupant=current.writer, reader=reader,
                              read_end=read_end, following=following, margin=None)
                if following is not None:
                    if read_end is None:
                        record["margin"] = "in place"
                    else:
                        margin = following.writer.start - read_end
                        assert margin >= 0, (
                            f"{self.case.name} LANES={self.lanes}: {pool} slot {slot} holding "
                            f"{current.writer.label} of frame {current.writer.frame} is overwritten by "
                            f"{following.writer.label} {-margin} cycles before {reader} ends")
                        record["margin"] = margin
                        if in_place:
                            record["reader"] += " (then in place)"
                records.append(record)
        return records

    def last_read(self, use, readers):
        if hasattr(use, "read_end"):
            return use.read_end, use.reader_label
        if not readers:
            return None, "none"
        last = max(readers, key=lambda job: job.end)
        return last.end, last.label

    def latency(self, frame):
        return self.last_label[frame] + HANDOVER_CYCLES + FIT_CYCLES + PACKET_CYCLES - self.frame_last_pixel[frame]


CASES = (
    Case("full window", 16, 512, 400, 640, 64),
    Case("full window", 24, 512, 400, 640, 64),
    Case("short lines", 16, 64, 400, 84, 8),
    Case("short lines", 24, 64, 400, 80, 8),
)

# 1.25 W exactly at 16 lanes, which overwrites the stem ring
FAILING = Case("short lines", 16, 64, 400, 80, 8)

POOLS = ("stem ring", "L2", "dec1 buffer", "L3", "logit rows")

GROUP = 25


def fit_end_latency(schedule, frame):
    return schedule.last_label[frame] + HANDOVER_CYCLES + FIT_CYCLES - schedule.frame_last_pixel[frame]


def group_records(records, frame, group):
    chosen = [r for r in records if r["occupant"].frame == frame and r["occupant"].group == group]
    return sorted(chosen, key=lambda r: (POOLS.index(r["pool"]), r["occupant"].start))


def table(rows, header):
    widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def pool_table(records, pool, frame_of_next=None):
    header = ("slot", "writer", "written", "last reader", "read until", "next writer", "margin")
    rows = []
    for r in records:
        if r["pool"] != pool:
            continue
        occupant, following = r["occupant"], r["following"]
        if following is None:
            nxt, margin = "none", "end of run"
        else:
            nxt = following.writer.label
            if following.writer.frame != occupant.frame:
                nxt += f" (frame {following.writer.frame})"
            margin = r["margin"]
        rows.append((r["slot"], occupant.label, f"{occupant.start}-{occupant.end}", r["reader"],
                     r["read_end"] if r["read_end"] is not None else "", nxt, margin))
    return table(rows, header)


def summary_row(schedule, records):
    margins = {}
    for r in records:
        if isinstance(r["margin"], int):
            margins[r["pool"]] = min(margins.get(r["pool"], r["margin"]), r["margin"])
    case = schedule.case
    return (case.name, case.lanes, case.width, case.line_pixels, f"{schedule.busy / schedule.end:.0%}",
            schedule.stem_lag, margins["stem ring"], margins["L2"], margins["L3"],
            max(fit_end_latency(schedule, f) for f in range(case.frames)))


def document(results, failure):
    out = [".. generated by model/schedule.py (python3 -m model.schedule --doc doc/schedule.rst);",
           "   edit the model, not this file", "",
           "Sequencer schedule", "==================", ""]
    out += ["This schedule is computed by ``model/schedule.py`` from the sequencer order and the pass",
            "cost model of the specification (sections Sequencer order, Passes, and Throughput and row",
            "lifetimes). Pixels arrive one per 16 core cycles. Every window pixel enters the stem feed",
            "in the cycle after it arrives, a layer row costs 24 cycles before its first pass, and each",
            "layer row ends with its last pass. The argmax emits one label a cycle. Two frames are",
            "scheduled back to back with no vertical blanking, so the first group of the second frame",
            "meets the tail of the first. The model asserts, for every slot of every pool, that the",
            "next write of a slot starts only after the last read of its occupant has ended. Where a",
            "writer overwrites its own input (dec2 over its skip, mid_dw one position behind its window,",
            "mid_pw over mid_dw) the slot is reused in place, which the word order guarantees.", ""]
    out += ["Summary", "-------", ""]
    out += ["Margins are the smallest over both frames. Latency runs from the last active pixel to",
            f"the end of the fit, with the fit taken as {FIT_CYCLES:,} cycles until the solver is",
            f"measured and the hand-over to the solver as {HANDOVER_CYCLES} cycles. The stem lag is the",
            "longest time a stem pass waited behind another pass after its columns were in, which the",
            "stem feed must absorb.", ""]
    header = ("case", "LANES", "W", "line", "array busy", "stem lag", "ring margin", "L2 margin",
              "L3 margin", "latency")
    out += table([summary_row(s, r) for s, r in results], header)
    out += ["", f"The short-line case at LANES = 16 uses {CASES[2].line_pixels}-pixel lines. With",
            f"lines of exactly 1.25 W ({FAILING.line_pixels} pixels) the model stops with", "", "::", "",
            "   " + failure, "",
            "because the pass and row overheads of a 64-pixel window exceed the 20% of line time that",
            "1.25 W leaves. Lines of 1.25 W + 4 pixels hold at every width from 16 to 512 at LANES = 16",
            "in this model. At LANES = 24 lines of 1.25 W hold.", ""]

    for schedule, records in results:
        case = schedule.case
        if case.name != "full window":
            continue
        title = f"Row lifetimes at LANES = {case.lanes}"
        out += [title, "-" * len(title), ""]
        out += [f"W = {case.width}, H = {case.height}, lines of {case.line_pixels} pixels with the window",
                f"at x0 = {case.x0}. Times are core cycles from the first pixel of the first frame.",
                f"Group {GROUP} stands for every group in steady state, and group",
                f"{schedule.groups - 1} is the last group of the first frame, whose slots are next",
                "written by the second frame.", ""]
        for label, group in ((f"group {GROUP}", GROUP), ("frame boundary", schedule.groups - 1)):
            chosen = group_records(records, 0, group)
            for pool in POOLS:
                heading = f"{pool.capitalize()}, {label}"
                out += [heading, "~" * len(heading), ""]
                out += pool_table(chosen, pool)
                out += [""]

    out += ["Raw store", "---------", ""]
    case = CASES[0]
    period = case.line_pixels * PIXEL_CYCLES
    out += ["The raw store is driven by the input alone, so it is the same at every lane count. An",
            "even line is read once, when the word at the same address of the next odd line arrives,",
            f"and is overwritten two lines later, a margin of one line ({period:,} cycles on",
            f"{case.line_pixels}-pixel lines). An odd line is read for its own stem row as it arrives",
            "and again for the next stem row, when the next odd line reads the word and then writes",
            "its own word at the same address, so that slot is reused in place.", ""]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="pass-level schedule of the sequencer")
    parser.add_argument("--doc", default=None, help="write the row-lifetime tables to this file")
    args = parser.parse_args()
    results = []
    for case in CASES:
        schedule = Schedule(case).run()
        records = schedule.check()
        results.append((schedule, records))
        row = summary_row(schedule, records)
        print(f"{case.name} LANES={case.lanes} W={case.width} line={case.line_pixels}: busy {row[4]}, "
              f"stem lag {row[5]}, margins ring {row[6]} L2 {row[7]} L3 {row[8]}, latency {row[9]}")
    try:
        Schedule(FAILING).run().check()
        failure = "no failure"
    except AssertionError as error:
        failure = str(error)
    print(f"1.25 W at LANES=16: {failure}")
    if args.doc:
        with open(args.doc, "w") as handle:
            handle.write(document(results, failure))


if __name__ == "__main__":
    main()
