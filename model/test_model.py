#!/usr/bin/env python3
# Guntur-FRC model self-test

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import guntur_model as model

failures = 0


def check(name, got, expected):
    global failures
    if got == expected:
        print(f"  ok   {name}")
    else:
        failures += 1
        print(f"  FAIL {name}: got {got!r}, expected {expected!r}")


def check_rejected(name, got, wrong):
    global failures
    if got != wrong:
        print(f"  ok   {name} (wrong value {wrong!r} rejected)")
    else:
        failures += 1
        print(f"  FAIL {name}: accepted the wrong value {wrong!r}")


# Synthesizer cases

print("synthesizer")
check("blend 100 to 200 at p = 16", model.synthesize_sample(100, 200, 16, True), 125)
check("blend 100 to 200 at p = 32", model.synthesize_sample(100, 200, 32, True), 150)
check("blend 1 to 254 at p = 63", model.synthesize_sample(1, 254, 63, True), 250)
check("blend 254 to 1 at p = 1", model.synthesize_sample(254, 1, 1, True), 250)
check("static at p = 31 takes A", model.synthesize_sample(40, 90, 31, False), 40)
check("static at p = 32 takes B", model.synthesize_sample(40, 90, 32, False), 90)
check("static B of 0xFF clips", model.synthesize_sample(0x20, 0xFF, 40, False), 0xFE)
check("blend of 0x00 clips", model.synthesize_sample(0x00, 0x00, 10, True), 0x01)
check("pair packing", model.synthesize_pair(0x80108010, 0x80FE80FE, 63, False), 0x80FE80FE)
check_rejected("blend rounding is not truncation", model.synthesize_sample(100, 200, 16, True), 126)

# Motion detector cases

print("motion detector")
luma_a = [50] * 32
luma_b = [50] * 8 + [60] * 8 + [50] * 16
check("SAD per segment", model.segment_sads(luma_a, luma_b, 8), [0, 80, 0, 0])
check("raw flags at threshold 64", model.raw_flags(luma_a, luma_b, 8, 64), [False, True, False, False])
check("SAD equal to threshold is static", model.raw_flags(luma_a, luma_b, 8, 80), [False] * 4)

detector = model.MotionDetector(8, 64)
check("first line: own and left", detector.line(luma_a, luma_b), [False, True, True, False])
check("second line: three above", detector.line(luma_a, luma_a), [True, True, True, False])
check("third line: above is static", detector.line(luma_a, luma_a), [False] * 4)
detector.line(luma_a, luma_b)
detector.start_picture()
check("picture start clears the line above", detector.line(luma_a, luma_a), [False] * 4)

narrow = model.MotionDetector(4, 30)
moving = narrow.line([10] * 16, [10] * 12 + [20] * 4)
check("W = 4, last segment moving", moving, [False, False, False, True])
check("W = 4, line below", narrow.line([10] * 16, [10] * 16), [False, False, True, True])
wide = model.MotionDetector(16, 100)
check("W = 16, SAD over two slots", wide.line([0] * 32, [7] * 16 + [6] * 16), [True, True])

# Pixel path cases

print("pixel path")
path = model.PixelPath(width=8, threshold=64, cams=1)
words_a = [0x80328032] * 4
words_b = [0x80648064] * 4
path.feed(model.Slot(0, words_a, words_b, first=True, pic_start=True, phase=16))
path.feed(model.Slot(0, words_a, words_a, last=True, phase=16))
moving_word = model.synthesize_pair(0x80328032, 0x80648064, 16, True)
check("moving slot is blended", path.words[0][0], moving_word | model.LINE_START_BIT | model.PICTURE_START_BIT)
check("left neighbour makes the next slot blend", path.words[0][4], 0x80328032)
path.feed(model.Slot(0, [0] * 4, [0] * 4, first=True, black=True))
path.feed(model.Slot(0, words_a, words_a, last=True, phase=40))
check("black slot", path.words[0][8], model.BLACK_PAIR | model.LINE_START_BIT)
check("static slot at p = 40 takes B", path.words[0][12], 0x80328032)

# Pair and phase cases

print("pair and phase")
check("straddling pair", model.choose_pair({0: 300, 1: 200, 2: 100}, 250), (0, 1, 32))
check("newest pair when none straddles", model.choose_pair({0: 300, 1: 200, 2: 100}, 50), (1, 2, 63))
check("phase 0 when A is younger than S", model.choose_pair({0: 300, 1: 200}, 400), (0, 1, 0))
check("phase floors", model.choose_pair({0: 301, 1: 100}, 300), (0, 1, 0))
check("no pair with one slot", model.choose_pair({2: 100}, 50), None)
check("pair after a slip is weighted on its own stamps",
      model.choose_pair({0: 1000, 2: 200}, 800), (0, 2, 16))

# Writer slot choice and overtaking

print("writer slot choice")
scheduler = model.Scheduler(v_active=100, v_total=110)
camera = scheduler.cams[0]
camera.complete = [True, True, False]
camera.stamps = [0, 100, 0]
camera.pair = (0, 1)
check("incomplete candidate first", scheduler.picture_start(0, 200), 2)
scheduler.picture_done(0, True)
check("writer slot completes", camera.complete, [True, True, True])

# Reader at line 20 of 100 leaves (100 - 20 + 16) x 10 = 960 cycles
scheduler.line_time = 10
scheduler.line_count = 20
camera.active_time = 959
check("writer one cycle too fast: slip", scheduler.picture_start(0, 300), None)
check("slip counted", camera.slips, 1)
camera.active_time = 960
scheduler.line_count = 15
check("reader above line 16: slip", scheduler.picture_start(0, 400), None)
scheduler.line_count = -1
check("reader before its first line: slip", scheduler.picture_start(0, 450), None)
scheduler.line_count = 20
check("reader at line 20, writer slow enough: takes A", scheduler.picture_start(0, 500), 0)
scheduler.picture_done(0, False)
check("failed picture stays incomplete", camera.complete, [False, True, True])
check("picture count unchanged", camera.pictures, 1)
camera.complete = [True, True, True]
camera.stamps = [0, 100, 200]
camera.active_time = 0
scheduler.line_count = 100
check("reader past its last active line releases A", scheduler.picture_start(0, 600), 0)

# Reader at E = 100 whose synthesizer is still reading: (100 - 100 + 16) x 10 = 160 cycles
camera.complete = [True, True, True]
camera.stamps = [0, 100, 200]
camera.active_time = 160
scheduler.reading = True
scheduler.line_count = 100
check("reader at E still reading counts as E: takes A", scheduler.picture_start(0, 700), 0)
scheduler.line_count = 104
camera.complete = [True, True, True]
camera.active_time = 159
check("reader past E still reading, writer one cycle too fast: slip", scheduler.picture_start(0, 800), None)

# HD cameras on an interlaced raster, E = 55 + 50 = 105, reader at line 23 in the first field
mismatched = model.Scheduler(v_active=100, v_total=110, interlaced=True, sd=False)
camera = mismatched.cams[0]
camera.complete = [True, True, True]
camera.stamps = [0, 100, 200]
camera.pair = (0, 1)
camera.active_time = 100000
mismatched.line_time = 10
mismatched.line_count = 23
check("scan not matched, reader in its first field: slip", mismatched.picture_start(0, 300), None)
mismatched.line_count = 105
check("scan not matched, reader done: takes A", mismatched.picture_start(0, 400), 0)

# Output start with the writer 40 lines into a picture of A_cam = 100 lines, E = 100, L_out = 10
follow = model.Scheduler(v_active=100, v_total=110)
camera = follow.cams[0]
follow.line_time = 10
camera.period = 600
camera.active_time = 1000
camera.complete = [True, True, False]
camera.stamps = [0, 1100, 2200]
camera.writer = 2
camera.last_complete = True
camera.before_complete = True
follow.output_start(2600)
check("writer 16 lines ahead at top and bottom: reader follows it", camera.pair, (1, 2))
camera.last_complete = False
follow.output_start(2600)
check("last picture failed, the one before complete: reader follows it", camera.pair, (1, 2))
camera.before_complete = False
follow.output_start(2600)
check("last two pictures failed: writer not followed", camera.pair, (0, 1))
camera.last_complete = True
camera.active_time = 1241
follow.output_start(2600)
check("writer less than 16 lines ahead at the bottom: complete pair", camera.pair, (0, 1))
camera.active_time = 1000
follow.output_start(2359)
check("writer less than 16 lines ahead at the top: complete pair", camera.pair, (0, 1))

events = model.Scheduler(v_active=100, v_total=110)
events.cams[0].complete = [True, True, False]
events.cams[0].stamps = [1000, 2000, 2900]
events.cams[0].period = 450
events.cams[0].writer = 2
events.cams[0].t_start = 2900
events.cycle(3000, out_start=True, pic_done={0: True}, pic_start=[0])
check("done, output start, then picture start in one cycle",
      [entry[0] for entry in events.log if entry[1] == 0], ["show", "write"])
check("completed picture is chosen in the same cycle", (events.cams[0].pair, events.cams[0].phase), ((1, 2), 7))
check("writer then takes the old slot A", events.cams[0].writer, 0)


# Output lane after a reset

print("output lane")


def picture_words(picture, lines, pairs):
    words = []
    for line in range(lines):
        for pair in range(pairs):
            word = (picture << 16) | (line << 8) | pair
            if pair == 0:
                word |= model.LINE_START_BIT
            if pair == 0 and line == 0:
                word |= model.PICTURE_START_BIT
            words.append(word)
    return words


def line_words(picture, line, pairs):
    return [(picture << 16) | (line << 8) | pair for pair in range(pairs)]


lane = model.OutputLane(line_pairs=4)
old = picture_words(1, 4, 4)
lane.write(old[:7])
lane.reset()
lane.write(old[7:9])
lane.write(old[9:])
lane.write(picture_words(2, 4, 4))
check("stale words after a reset are dropped, the next picture is shown line by line",
      [lane.active_line(line) for line in range(4)], [line_words(2, line, 4) for line in range(4)])

lane = model.OutputLane(line_pairs=4)
new_picture = picture_words(3, 4, 4)
lane.write(new_picture[:4])
check("line 0 in step", lane.active_line(0), line_words(3, 0, 4))
check("line 1 not yet written is black", lane.active_line(1), None)
lane.write(new_picture[4:])
check("late line 1 is dropped, line 2 lands on its own line", lane.active_line(2), line_words(3, 2, 4))
next_picture = picture_words(4, 2, 4)
lane.write(next_picture[:2] + next_picture[4:])
check("old line at the head of line 0 is black", lane.active_line(0), None)
check("old line is dropped up to the picture start, a short line is padded with black", lane.active_line(0),
      line_words(4, 0, 2) + [model.BLACK_PAIR] * 2)
check("next line is in step", lane.active_line(1), line_words(4, 1, 4))


# Camera against raster timelines

class FixedTrailScheduler(model.Scheduler):
    """A trail shortened by a fixed 32 lines for every camera."""

    def trail(self, camera):
        return model.TRAIL_SHORTEN_LINES * self.line_time


def run_timeline(camera_period, camera_offset, line_time, v_total, v_active, pictures, read_lag=0,
                 camera_total=None, scheduler_class=model.Scheduler):
    """Drive one camera and the raster and return the scheduler's log."""
    scheduler = scheduler_class(v_active=v_active, v_total=v_total)
    read_time = (scheduler.end_line + 1 + read_lag) * line_time
    camera_total = camera_total or v_total
    active_time = (v_active - 1) * camera_period // camera_total + camera_period // (2 * camera_total)
    done_delay = 600
    events = []
    raster_end = camera_offset + pictures * camera_period
    time = 0
    line = v_active
    while time < raster_end:
        if line == v_total - 1:
            events.append((time, "ras_pic"))
            events.append((time + read_time, "read_done"))
        else:
            events.append((time, "ras_line"))
        line = (line + 1) % v_total
        time += line_time
    for index in range(pictures):
        start = camera_offset + index * camera_period
        events.append((start, "pic_start"))
        events.append((start + active_time, "pic_end"))
        events.append((start + active_time + done_delay, "pic_done"))
    events.sort(key=lambda event: event[0])

    index = 0
    while index < len(events):
        now = events[index][0]
        kinds = set()
        while index < len(events) and events[index][0] == now:
            kinds.add(events[index][1])
            index += 1
        if "read_done" in kinds:
            scheduler.synthesizer_done()
        scheduler.cycle(now,
                        ras_pic="ras_pic" in kinds,
                        ras_line="ras_line" in kinds,
                        out_start="ras_pic" in kinds,
                        pic_end=[0] if "pic_end" in kinds else [],
                        pic_done={0: True} if "pic_done" in kinds else None,
                        pic_start=[0] if "pic_start" in kinds else [])
    return scheduler


def shown_sequence(scheduler, camera_offset, camera_period):
    """Return the camera pictures shown, as (A, B, phase) by picture number."""
    stamps = {}
    shown = []
    for entry in scheduler.log:
        if entry[0] == "write":
            stamps[entry[3]] = round((entry[2] - camera_offset) / camera_period)
        elif entry[0] == "show" and entry[3] is not None:
            shown.append((stamps[entry[3][0]], stamps[entry[3][1]], entry[4]))
    return shown


# Reads lead the raster by up to this many lines, through the staging banks and output queues
READ_AHEAD_LINES = 8


def torn_lines(scheduler, camera_line, line_time):
    """Count the pair pictures that are written while the reader reads them.

    The reader reads raster line j of a picture between T_out + (j + 1 - READ_AHEAD_LINES) x L_out and
    T_out + (j + 2) x L_out, and a camera writes its line j from its start + j x camera_line to half a
    camera line later.
    """
    end_line = scheduler.end_line
    ahead = READ_AHEAD_LINES * line_time
    stamps = {}
    showing = None
    torn = 0
    for entry in scheduler.log:
        if entry[0] == "show":
            showing = (entry[2], entry[3]) if entry[3] is not None else None
            if showing:
                for slot in showing[1]:
                    start = stamps.get(slot)
                    if start is not None and start <= showing[0] and any(
                            start + j * camera_line + camera_line // 2 > showing[0] + (j + 1) * line_time - ahead
                            for j in range(end_line)):
                        torn += 1
        elif entry[0] == "write":
            start = entry[2]
            stamps[entry[3]] = start
            if showing and entry[3] in showing[1] and any(
                    start + j * camera_line < showing[0] + (j + 2) * line_time for j in range(end_line)):
                torn += 1
    return torn


def timeline_fault(camera_period, offset, line_time, v_total, v_active, pictures, read_lag=0,
                   camera_total=None, scheduler_class=model.Scheduler):
    """Return what went wrong for one start phase, or an empty string."""
    scheduler = run_timeline(camera_period, offset, line_time, v_total, v_active, pictures, read_lag,
                             camera_total, scheduler_class)
    slips = scheduler.cams[0].slips
    torn = torn_lines(scheduler, camera_period // (camera_total or v_total), line_time)
    shown = shown_sequence(scheduler, offset, camera_period)
    nearest = [a if phase < 32 else b for a, b, phase in shown]
    in_order = all(later >= earlier for earlier, later in zip(nearest, nearest[1:]))
    pairs_in_order = all(later[0] >= earlier[0] for earlier, later in zip(shown, shown[1:]))
    settled = [a for a, b, phase in shown[4:-2]] + [b for a, b, phase in shown[4:-2]]
    missing = [picture for picture in range(min(settled), max(settled) + 1)
               if picture not in settled]
    if slips or torn or not in_order or not pairs_in_order or missing:
        return (f"offset {offset}: {slips} slips, {torn} torn, nearest in order {in_order}, "
                f"missing pictures {missing[:4]}")
    return ""


def writer_offset(lag, camera_period, line_time, v_total, v_active):
    """Camera start offset that puts the writer lag cycles into its picture at each output start."""
    first_output = (v_total - 1 - v_active) * line_time
    return (first_output - lag) % camera_period or camera_period


def faulty_lags(lags, camera_period, line_time, v_total, v_active, pictures, read_lag=0,
                camera_total=None, scheduler_class=model.Scheduler):
    """Map each writer lag at the output start, in cycles, that loses or tears a picture to its fault."""
    faulty = {}
    for lag in lags:
        offset = writer_offset(lag, camera_period, line_time, v_total, v_active)
        fault = timeline_fault(camera_period, offset, line_time, v_total, v_active, pictures, read_lag,
                               camera_total, scheduler_class)
        if fault:
            faulty[lag] = fault
    return faulty


def lag_span(lags, line_time):
    return f"{min(lags) / line_time:.2f} to {max(lags) / line_time:.2f} lines"


def timeline_loses_nothing(name, camera_period, line_time, v_total, v_active, read_lag=0):
    global failures
    raster_period = line_time * v_total
    pictures = 40
    worst = ""
    for step in range(24):
        offset = 1 + step * camera_period // 24
        worst = timeline_fault(camera_period, offset, line_time, v_total, v_active, pictures, read_lag)
        if worst:
            break
    if worst:
        failures += 1
        print(f"  FAIL {name}: {worst}")
    else:
        print(f"  ok   {name} (24 camera phases, {pictures} pictures each, "
              f"raster period {raster_period} cycles)")


def lags_fault_free(name, lags, *timeline, **options):
    global failures
    faulty = faulty_lags(lags, *timeline, **options)
    line_time = timeline[1]
    if faulty:
        failures += 1
        print(f"  FAIL {name}: writer {lag_span(faulty, line_time)} into its picture at T_out, "
              f"first {next(iter(faulty.values()))}")
    else:
        print(f"  ok   {name} (writer {lag_span(lags, line_time)} into its picture at T_out, "
              f"{len(lags)} phases)")


def lags_faulty(name, lags, *timeline, **options):
    global failures
    faulty = faulty_lags(lags, *timeline, **options)
    line_time = timeline[1]
    if faulty:
        print(f"  ok   {name} (writer {lag_span(faulty, line_time)} into its picture at T_out, "
              f"first {next(iter(faulty.values()))})")
    else:
        failures += 1
        print(f"  FAIL {name}: no phase lost or tore a picture")


print("camera against raster")
line_time = 4267
timeline_loses_nothing("30 Hz camera on its own raster rate", line_time * 1125, line_time, 1125, 1080)
timeline_loses_nothing("25 Hz camera on a 30 Hz raster", line_time * 1125 * 6 // 5, line_time, 1125, 1080)
timeline_loses_nothing("camera at the raster's rate, 12 blanking lines", 372 * 60, 372, 60, 48)
timeline_loses_nothing("camera at the raster's rate, reads ending 3 lines past E", 372 * 36, 372, 36, 24, read_lag=3)

# A 1125-line 1080p30 camera on a 1092-line raster at the same picture rate, A_cam about 1048 lines
line_time = 4396
timeline = (line_time * 1092, line_time, 1092, 1080, 8)
lags = range(1036 * line_time, 1068 * line_time, line_time // 2)
lags_faulty("1125-line camera on a 1092-line raster, 32-line trail: slips", lags, *timeline,
          camera_total=1125, scheduler_class=FixedTrailScheduler)
lags_fault_free("1125-line camera on a 1092-line raster", lags, *timeline, camera_total=1125)

# Cameras at the raster's rate with 48 active lines in 100 and 120, E = 48 in V_TOTAL 60
line_time = 372
timeline = (line_time * 60, line_time, 60, 48, 12)
lags = range(0, line_time * 60, line_time // 4)
lags_faulty("A_cam 28.5 lines, 32-line trail: slips", lags, *timeline,
          camera_total=100, scheduler_class=FixedTrailScheduler)
lags_fault_free("A_cam 28.5 lines", lags, *timeline, camera_total=100)
lags_fault_free("A_cam 23.7 lines", lags, *timeline, camera_total=120)

# Bound on V_TOTAL - 33 lines against the difference between E and A_cam, either way
lags_fault_free("A_cam 21.3 lines, 26.7 short of E", lags, *timeline, camera_total=134)
lags_faulty("A_cam 20.9 lines, 27.1 short of E: slips", lags, *timeline, camera_total=136)
timeline = (line_time * 34, line_time, 34, 20, 12)
lags = range(0, line_time * 34, line_time // 4)
lags_fault_free("raster's own line timing, V_TOTAL 34", lags, *timeline)
lags_faulty("raster's own line timing, V_TOTAL 33: slips", range(0, line_time * 33, line_time // 4),
          line_time * 33, line_time, 33, 20, 12)
lags_fault_free("A_cam 20.7 lines, 0.7 past E", lags, *timeline, camera_total=32)
lags_faulty("A_cam 22.1 lines, 2.1 past E: slips", lags, *timeline, camera_total=30)

# Check the tear test itself, on a reader that follows a writer only 4 lines ahead
model.OVERTAKE_MARGIN_LINES = 4
lags_faulty("top margin of 4 lines: torn", lags, *timeline)
model.OVERTAKE_MARGIN_LINES = 16

if failures:
    print(f"MODEL FAIL ({failures} failed)")
    sys.exit(1)
print("MODEL PASS")
