from dataclasses import dataclass, field

import numpy as np

from .config import ConfigDecoder, Settings
from .network import WEIGHT_WORDS, WORD_BYTES

# event kinds in bits 19:16 of a stimulus entry
WORD, IDLE, PIXEL_RESET, CORE_RESET, WAIT, END = 0, 1, 2, 3, 4, 15

FRAME_START, FRAME_END, LINE_START, LINE_END = 8, 4, 2, 1

PIXEL_PERIOD = 16


def word(data, markers=0):
    return (WORD << 16) | (markers << 10) | (data & 0x3FF)


def event(kind, count):
    assert 0 < count < (1 << 16)
    return (kind << 16) | count


@dataclass
class Frame:
    number: int
    context: object
    settings_stale: bool
    weights_invalid: bool
    start_time: int
    window: np.ndarray = None
    cut: bool = False
    aborted: bool = False
    complete: bool = False
    last_time: int = 0
    store: np.ndarray = None
    packet_index: int = None
    lost: bool = False
    overrun: bool = False
    shortest_line: int = None
    labels: np.ndarray = None
    layers: dict = None
    sums: object = None
    result: object = None
    weights_changed: object = None


@dataclass
class StreamResult:
    frames: list = field(default_factory=list)
    weight_writes: list = field(default_factory=list)
    waits: list = field(default_factory=list)
    core_resets: list = field(default_factory=list)
    weight_store: np.ndarray = None


class Parser:
    def __init__(self):
        self.store = np.zeros((WEIGHT_WORDS, WORD_BYTES), dtype=np.uint8)
        self.decoder = ConfigDecoder(self.store)
        self.result = StreamResult()
        self.time = 0
        self.core_reset()

    def core_reset(self):
        self.decoder.reset()
        self.mode = "wait_marker"
        self.frame = None
        self.frame_count = 0
        self.previous_context = Settings()

    def end_frame(self, time):
        frame = self.frame
        if frame is not None and not frame.complete and not frame.cut:
            frame.cut = True
            frame.last_time = time
        self.frame = None

    def start_frame(self, time):
        settings = self.decoder.settings
        stale = not self.decoder.settings_valid
        if stale:
            context = self.previous_context.copy()
        else:
            context = settings.copy()
        self.previous_context = context
        frame = Frame(self.frame_count & 0xFFFF, context, stale, not self.decoder.weights_valid, time)
        frame.window = np.zeros((context.height, context.width), dtype=np.int64)
        frame.store = self.store.copy()
        self.frame_count += 1
        self.result.frames.append(frame)
        self.frame = frame
        self.mode = "frame"
        self.line = 0
        self.pixel = 0
        self.line_fill = 0
        self.line_time = time

    def line_period(self, time):
        # shortest period between line starts that both lie in the window
        frame, context = self.frame, self.frame.context
        if context.y0 < self.line < context.y0 + context.height:
            period = time - self.line_time
            if frame.shortest_line is None or period < frame.shortest_line:
                frame.shortest_line = period
        self.line_time = time

    def window_line_short(self):
        frame, context = self.frame, self.frame.context
        inside = context.y0 <= self.line < context.y0 + context.height
        return inside and not frame.cut and not frame.complete and self.pixel < context.x0 + context.width

    def pixel_word(self, data, time):
        frame, context = self.frame, self.frame.context
        if frame.cut or frame.complete:
            return
        y = self.line - context.y0
        x = self.pixel - context.x0
        if 0 <= y < context.height and 0 <= x < context.width:
            frame.window[y, x] = data
            if y == context.height - 1 and x == context.width - 1:
                frame.complete = True
                frame.last_time = time

    def word(self, value, time):
        markers = (value >> 10) & 0xF
        data = value & 0x3FF
        if markers & FRAME_START:
            if self.mode == "frame":
                self.end_frame(time)
            self.decoder.cut()
            self.start_frame(time)
            self.pixel_word(data, time)
            self.pixel = 1
        elif self.mode == "frame":
            if markers & LINE_START:
                if self.window_line_short():
                    self.end_frame(time)
                    self.mode = "frame_tail"
                    self.frame_tail(markers)
                    return
                self.line += 1
                self.pixel = 0
                self.line_period(time)
            self.pixel_word(data, time)
            self.pixel += 1
            if markers & FRAME_END:
                self.end_frame(time)
                self.mode = "between"
        elif self.mode == "frame_tail":
            self.frame_tail(markers)
        elif markers & FRAME_END:
            self.decoder.cut()
            self.mode = "between"
        elif self.mode == "between" and markers == 0:
            self.decoder.word(data, time)

    def frame_tail(self, markers):
        if markers & FRAME_END:
            self.mode = "between"

    def pixel_reset(self, time):
        if self.mode == "frame" and self.frame is not None:
            if not self.frame.complete and not self.frame.cut:
                self.frame.aborted = True
            self.end_frame(time)
        self.decoder.cut()
        self.mode = "wait_marker"

    def run(self, events):
        for entry in events:
            kind, count = entry >> 16, entry & 0xFFFF
            if kind == WORD:
                self.word(entry & 0x3FFF, self.time)
                self.time += PIXEL_PERIOD
            elif kind == IDLE:
                self.time += PIXEL_PERIOD * count
            elif kind == PIXEL_RESET:
                self.pixel_reset(self.time)
                self.time += PIXEL_PERIOD * count
            elif kind == CORE_RESET:
                for frame in self.result.frames:
                    if not frame.complete and not frame.cut:
                        frame.lost = True
                if self.frame is not None and not self.frame.complete and not self.frame.cut:
                    self.frame.lost = True
                self.result.core_resets.append((self.time, len(self.result.frames)))
                self.core_reset()
                self.time += count
            elif kind == WAIT:
                self.result.waits.append((self.time, count, len(self.result.frames)))
            elif kind == END:
                break
        if self.frame is not None and not self.frame.complete and not self.frame.cut:
            self.frame.lost = True
        self.result.weight_writes = list(self.decoder.writes)
        self.result.weight_store = self.store.copy()
        return self.result
