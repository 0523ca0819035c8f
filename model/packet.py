from dataclasses import dataclass, field

from . import network, stats
from .fit import f32_word, fit_both
from .stream import CORE_RESET, WAIT, Parser

BLINK, FIT_FAILED, NO_GLINT, TRUNCATED, ABORTED = 0, 1, 2, 3, 4
WEIGHTS_INVALID, WEIGHTS_CHANGED, SETTINGS_STALE, DROPPED = 5, 6, 7, 8
GLINT_OVERFLOW, INPUT_OVERFLOW, FP_SATURATED = 9, 10, 11

# status bits that follow a frame's results
RESULT_FLAGS = (1 << BLINK) | (1 << FIT_FAILED) | (1 << NO_GLINT) | (1 << GLINT_OVERFLOW) | (1 << FP_SATURATED)

PACKET_WORDS = 12
FULL = 0xFFFFFFFF

# latency bound from the last active pixel to the end of the packet
LATENCY_BOUND = 350_000

# the fastest array the design allows
MAX_LANES = 32

# the array of the top-level build, whose line rule the bench's stream keeps
BUILD_LANES = 16

# slack for the FIFO, the decoder and the weight-store acknowledge
WRITE_SLACK = 200


@dataclass
class Packet:
    frame: object
    words: list
    masks: list
    references: list
    index: int = 0
    cut: bool = False
    notes: list = field(default_factory=list)


@dataclass
class ModelResult:
    frames: list
    packets: list
    weight_store: object
    stream: object


def tail_floor(width):
    w1, w2, w3 = width // 2, width // 4, width // 8
    macs = (w2 * 16 * 72 + w3 * 32 * 144 + w3 * 32 * 9 + w3 * 32 * 32
            + 2 * w2 * 16 * 32 + 4 * w1 * 8 * 16 + 4 * w1 * 4 * 8)
    return macs // MAX_LANES


def line_rule(width, lanes=BUILD_LANES):
    # shortest line period in core cycles
    return 16 * (5 * width // 4 + 4) if lanes == 16 else 16 * 5 * width // 4


def process_frame(frame):
    layers = network.unpack_weights(frame.store)
    frame.labels, frame.layers = network.label_window(frame.window, layers)
    frame.sums = stats.frame_sums(frame.labels)
    frame.result = fit_both(frame.sums, frame.context)


def frame_packet(frame, cut_counts=False):
    status = 0
    words = [0] * PACKET_WORDS
    masks = [FULL] * PACKET_WORDS
    references = [0] * PACKET_WORDS
    if frame.weights_invalid:
        status |= 1 << WEIGHTS_INVALID
    if frame.settings_stale:
        status |= 1 << SETTINGS_STALE

    if frame.cut:
        status |= 1 << FIT_FAILED
        status |= 1 << (ABORTED if frame.aborted else TRUNCATED)
        if not cut_counts:
            # how far a cut frame got before its cut depends on timing
            masks[0] &= ~((1 << BLINK) | (1 << NO_GLINT) | (1 << GLINT_OVERFLOW))
            masks[10] = 0xFF000000
            masks[11] = 0
    else:
        single, double = frame.result
        sums = frame.sums
        if single.blink:
            status |= 1 << BLINK
        if not single.fit_ok:
            status |= 1 << FIT_FAILED
        if single.no_glint:
            status |= 1 << NO_GLINT
        if sums.glint_overflow_flag:
            status |= 1 << GLINT_OVERFLOW
        if single.saturated:
            status |= 1 << FP_SATURATED
        for k in range(1, 10):
            words[k] = f32_word(single.words[k])
            references[k] = f32_word(double.words[k])
        words[10] = (sums.glint_overflow << 16) | len(sums.glints)
        words[11] = (sums.boundary_rows << 18) | sums.pupil_count
        if frame.overrun:
            masks[0] &= ~RESULT_FLAGS
            masks[1:10] = [0] * 9
            masks[10] = 0xFF000000
            masks[11] = 0

    if frame.weights_changed is None:
        masks[0] &= ~(1 << WEIGHTS_CHANGED)
    elif frame.weights_changed:
        status |= 1 << WEIGHTS_CHANGED
    words[0] = (frame.number << 16) | status
    return Packet(frame, words, masks, references)


def horizon(frame, packet_index, stream):
    # the frame's work ends within the latency bound, or once a wait has seen its packet start
    end = frame.last_time + LATENCY_BOUND
    for time, count, _ in stream.waits:
        if count > packet_index and time >= frame.last_time:
            return min(end, time)
    return end


def weights_changed(frame, packet_index, stream):
    end = horizon(frame, packet_index, stream)
    sure = frame.last_time + tail_floor(frame.context.width) - WRITE_SLACK
    waits_after = [time for time, _, _ in stream.waits if time >= frame.last_time]
    if waits_after:
        sure = min(sure, waits_after[0])
    writes = [time for time, _, _ in stream.weight_writes if frame.start_time <= time < end]
    if not writes:
        return False
    if not frame.cut and min(writes) < sure:
        return True
    return None


def earliest_offer(frame):
    return frame.last_time if frame.cut else frame.last_time + tail_floor(frame.context.width)


def overrun_spans(frames):
    # frames too fast for the network lose input somewhere between the first
    # start and the last window pixel of each run of such frames
    spans = []
    for position, frame in enumerate(frames):
        if not frame.overrun:
            continue
        if spans and spans[-1][2] == position - 1:
            spans[-1] = (spans[-1][0], frame.last_time, position)
        else:
            spans.append((frame.start_time, frame.last_time, position))
    return [(start, end) for start, end, _ in spans]


def input_overflow(packets, stream):
    # bit 10 reports input lost since the previous packet's first word; a loss
    # whose time is open leaves the bit undefined in every packet that it can
    # reach, and is due by the first packet that is surely offered after it
    spans = overrun_spans(stream.frames)
    resets = [time for time, _ in stream.core_resets]
    previous = None
    for packet in packets:
        frame = packet.frame
        since = earliest_offer(previous.frame) if previous is not None else -1
        until = horizon(frame, frame.packet_index, stream)
        if any(start < until and end > since for start, end in spans):
            packet.masks[0] &= ~(1 << INPUT_OVERFLOW)
        offer = earliest_offer(frame)
        for start, end in spans:
            if since <= end < offer and not any(end < time < offer for time in resets):
                packet.references[0] |= 1 << INPUT_OVERFLOW
        previous = packet


def run_model(events, overruns=(), cut_counts=False):
    stream = Parser().run(events)
    for frame in stream.frames:
        if not frame.lost and not frame.cut:
            process_frame(frame)
    for index in overruns:
        frame = stream.frames[index]
        assert not frame.cut and frame.shortest_line < line_rule(frame.context.width), \
            f"frame {index} keeps the line rule, so no overrun is due"
        frame.overrun = True

    packets = []
    for frame in stream.frames:
        if frame.lost:
            continue
        frame.packet_index = len(packets)
        frame.weights_changed = weights_changed(frame, frame.packet_index, stream)
        packet = frame_packet(frame, cut_counts)
        packet.index = frame.packet_index
        packets.append(packet)
    input_overflow(packets, stream)

    # a core reset straight after a wait cuts the packet that the wait saw start
    for position, entry in enumerate(events[1:], start=1):
        previous = events[position - 1]
        if entry >> 16 == CORE_RESET and previous >> 16 == WAIT:
            count = previous & 0xFFFF
            packets[count - 1].cut = True
    return ModelResult(stream.frames, packets, stream.weight_store, stream)


def check_weights_stable(result):
    for frame in result.frames:
        if frame.store is None or frame.lost:
            continue
        end = horizon(frame, frame.packet_index, result.stream)
        for time, word, value in result.stream.weight_writes:
            if frame.start_time <= time < end:
                assert (value == frame.store[word]).all(), \
                    f"frame {frame.number}: weight word {word} changes during its work"
    return True
