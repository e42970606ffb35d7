# Guntur-FRC reference model

BLACK_Y = 0x10
BLACK_C = 0x80
BLACK_PAIR = (BLACK_C << 24) | (BLACK_Y << 16) | (BLACK_C << 8) | BLACK_Y

LINE_START_BIT = 1 << 32
PICTURE_START_BIT = 1 << 33

OVERTAKE_MARGIN_LINES = 16
TRAIL_SHORTEN_LINES = 32
TRAIL_LEAD_LINES = 19
TIME_MASK = (1 << 32) - 1


def split_pair(word):
    return [(word >> shift) & 0xFF for shift in (0, 8, 16, 24)]


def join_pair(samples):
    word = 0
    for index, sample in enumerate(samples):
        word |= (sample & 0xFF) << (8 * index)
    return word


def pair_luma(word):
    return [word & 0xFF, (word >> 16) & 0xFF]


# Synthesizer

def clip(value):
    return min(max(value, 0x01), 0xFE)


def blend_sample(a, b, phase):
    return (a * (64 - phase) + b * phase + 32) >> 6


def synthesize_sample(a, b, phase, moving):
    if moving:
        return clip(blend_sample(a, b, phase))
    if phase < 32:
        return clip(a)
    return clip(b)


def synthesize_pair(word_a, word_b, phase, moving):
    samples_a = split_pair(word_a)
    samples_b = split_pair(word_b)
    result = []
    for a, b in zip(samples_a, samples_b):
        result.append(synthesize_sample(a, b, phase, moving))
    return join_pair(result)


# Motion detector

def segment_sads(luma_a, luma_b, width):
    sads = []
    for start in range(0, len(luma_a), width):
        total = 0
        for a, b in zip(luma_a[start:start + width], luma_b[start:start + width]):
            total += abs(a - b)
        sads.append(total)
    return sads


def raw_flags(luma_a, luma_b, width, threshold):
    return [sad > threshold for sad in segment_sads(luma_a, luma_b, width)]


def dilate(raw, above):
    def flag(flags, index):
        if flags is None or index < 0 or index >= len(flags):
            return False
        return flags[index]

    moving = []
    for index in range(len(raw)):
        moving.append(raw[index]
                      or flag(raw, index - 1)
                      or flag(above, index - 1)
                      or flag(above, index)
                      or flag(above, index + 1))
    return moving


class MotionDetector:
    """Keeps one camera's raw flags of the line above."""

    def __init__(self, width, threshold):
        self.width = width
        self.threshold = threshold
        self.above = None

    def start_picture(self):
        self.above = None

    def line(self, luma_a, luma_b, black=None):
        raw = raw_flags(luma_a, luma_b, self.width, self.threshold)
        if black is not None:
            raw = [flag and not dark for flag, dark in zip(raw, black)]
        moving = dilate(raw, self.above)
        self.above = raw
        return moving


# Pixel path at slot level

class Slot:
    def __init__(self, cam, words_a, words_b, first=False, last=False,
                 pic_start=False, phase=0, black=False):
        self.cam = cam
        self.words_a = list(words_a)
        self.words_b = list(words_b)
        self.first = first
        self.last = last
        self.pic_start = pic_start
        self.phase = phase
        self.black = black


class PixelPath:
    """Turns staging slots into output queue words, one camera line at a time."""

    PAIRS_PER_SLOT = 4

    def __init__(self, width=8, threshold=0x40, cams=4):
        if width not in (4, 8, 16):
            raise ValueError("segment width must be 4, 8 or 16")
        self.width = width
        self.detectors = [MotionDetector(width, threshold) for _ in range(cams)]
        self.pending = [[] for _ in range(cams)]
        self.words = [[] for _ in range(cams)]

    def feed(self, slot):
        if slot.pic_start:
            self.detectors[slot.cam].start_picture()
        self.pending[slot.cam].append(slot)
        if slot.last:
            self._finish_line(slot.cam)

    def _finish_line(self, cam):
        slots = self.pending[cam]
        self.pending[cam] = []
        pairs_per_segment = self.width // 2
        luma_a = []
        luma_b = []
        pair_black = []
        for slot in slots:
            for index in range(self.PAIRS_PER_SLOT):
                luma_a += pair_luma(slot.words_a[index])
                luma_b += pair_luma(slot.words_b[index])
                pair_black.append(slot.black)
        segment_black = []
        for start in range(0, len(pair_black), pairs_per_segment):
            segment_black.append(any(pair_black[start:start + pairs_per_segment]))
        moving = self.detectors[cam].line(luma_a, luma_b, segment_black)

        pair_index = 0
        for slot in slots:
            for index in range(self.PAIRS_PER_SLOT):
                if slot.black:
                    word = BLACK_PAIR
                else:
                    word = synthesize_pair(slot.words_a[index], slot.words_b[index],
                                           slot.phase, moving[pair_index // pairs_per_segment])
                if index == 0 and slot.first:
                    word |= LINE_START_BIT
                if index == 0 and slot.pic_start:
                    word |= PICTURE_START_BIT
                self.words[cam].append(word)
                pair_index += 1


# Output lane, line by line

LINE_FLAGS = LINE_START_BIT | PICTURE_START_BIT
PAIR_MASK = (1 << 32) - 1


class OutputLane:
    """Queue words that one camera of an output lane sends on each active raster line."""

    def __init__(self, line_pairs):
        self.line_pairs = line_pairs
        self.queue = []
        self.locked = False
        self.next_line = 0

    def reset(self):
        self.queue = []
        self.locked = False

    def write(self, words):
        self.queue.extend(words)

    def _drop_line(self):
        self.queue.pop(0)
        while self.queue and not self.queue[0] & LINE_FLAGS:
            self.queue.pop(0)

    def active_line(self, line):
        """Return the pairs sent on the raster line that shows this picture line, or None for black."""
        # Drop stale words up to a picture start
        while not self.locked and self.queue:
            if self.queue[0] & PICTURE_START_BIT:
                self.locked = True
                self.next_line = 0
            else:
                self.queue.pop(0)
        if not self.locked:
            return None

        # Drop the rest of a line, then the lines that the raster has passed
        while self.queue and not self.queue[0] & LINE_FLAGS:
            self.queue.pop(0)
        while self.queue and self.next_line < line and not self.queue[0] & PICTURE_START_BIT:
            self._drop_line()
            self.next_line += 1
        if self.queue and self.queue[0] & PICTURE_START_BIT:
            self.next_line = 0

        # Send the line only on its own raster line
        if not self.queue or self.next_line != line:
            if line == 0 and self.queue and not self.queue[0] & PICTURE_START_BIT:
                self.locked = False
            return None
        pairs = [self.queue.pop(0) & PAIR_MASK]
        while len(pairs) < self.line_pairs:
            if self.queue and not self.queue[0] & LINE_FLAGS:
                pairs.append(self.queue.pop(0))
            else:
                pairs.append(BLACK_PAIR)
        self.next_line += 1
        return pairs


# Read scheduler decisions

def age(now, stamp):
    return (now - stamp) & TIME_MASK


def choose_pair(ages, display_age):
    """Pick (A, B) and the phase from the ages of the complete slots.

    ages maps slot index to age. Returns (slot_a, slot_b, phase) or None.
    """
    if len(ages) < 2:
        return None
    oldest_first = sorted(ages, key=lambda slot: ages[slot], reverse=True)
    pair = None
    for older, newer in zip(oldest_first, oldest_first[1:]):
        if ages[older] >= display_age > ages[newer]:
            pair = (older, newer)
            break
    if pair is None:
        pair = (oldest_first[-2], oldest_first[-1])
    age_a = ages[pair[0]]
    age_b = ages[pair[1]]
    if age_a < display_age:
        phase = 0
    else:
        phase = min(63, (64 * (age_a - display_age)) // (age_a - age_b))
    return pair[0], pair[1], phase


class Camera:
    def __init__(self):
        self.stamps = [0, 0, 0]
        self.complete = [False, False, False]
        self.t_start = None
        self.period = 0
        self.active_time = None
        self.end_seen = False
        self.pair = None
        self.phase = 0
        self.writer = None
        self.last_complete = False
        self.before_complete = False
        self.slips = 0
        self.pictures = 0


class Scheduler:
    """Ring ownership, pair and phase of the read scheduler, event by event."""

    def __init__(self, v_active=1080, v_total=1125, interlaced=False, sd=None, cams=4):
        if interlaced:
            self.end_line = v_total // 2 + v_active // 2
        else:
            self.end_line = v_active
        if sd is None:
            sd = interlaced
        self.scan_matched = sd == interlaced
        self.reading = False
        self.cams = [Camera() for _ in range(cams)]
        self.line_time = 0
        self.last_line_stamp = None
        self.picture_since_line = False
        self.line_count = None
        self.log = []

    # Raster measurements

    def reader_line(self):
        if self.line_count is None or self.line_count < 0:
            return 0
        return min(self.line_count, self.end_line)

    def raster_picture(self, now):
        self.picture_since_line = True
        self.line_count = -1

    def synthesizer_done(self):
        self.reading = False

    def raster_line(self, now):
        if self.last_line_stamp is not None and not self.picture_since_line:
            self.line_time = age(now, self.last_line_stamp)
        self.last_line_stamp = now
        self.picture_since_line = False
        if self.line_count is not None:
            self.line_count += 1

    # Camera measurements and writer

    def picture_end(self, cam, now):
        camera = self.cams[cam]
        if camera.t_start is not None:
            camera.active_time = age(now, camera.t_start)
            camera.end_seen = True

    def capture_flushed(self, cam):
        self.cams[cam].end_seen = False

    def picture_done(self, cam, ok):
        camera = self.cams[cam]
        if camera.writer is not None:
            camera.before_complete = camera.last_complete
            camera.last_complete = ok
            if ok:
                camera.complete[camera.writer] = True
                camera.pictures += 1
        camera.writer = None

    # A reader past its last active line whose synthesizer has finished is done with slot A.
    def reader_finished(self):
        return self.line_count is not None and self.line_count >= self.end_line and not self.reading

    # Overtake only with a matched scan, because otherwise one of the two comes back to the top of A.
    # A reader past E that is still reading counts as E, not 0, or a picture slips.
    def overtake_allowed(self, camera):
        if self.reader_finished():
            return True
        if not self.scan_matched:
            return False
        line = self.reader_line()
        if line < OVERTAKE_MARGIN_LINES:
            return False
        if camera.active_time is None:
            return False
        remaining = (self.end_line - line + OVERTAKE_MARGIN_LINES) * self.line_time
        return camera.active_time >= remaining

    def picture_start(self, cam, now):
        camera = self.cams[cam]
        if camera.t_start is not None and camera.end_seen:
            camera.period = age(now, camera.t_start)
        camera.end_seen = False
        camera.t_start = now
        if camera.writer is not None:
            camera.complete[camera.writer] = False
            camera.before_complete = camera.last_complete
            camera.last_complete = False
            camera.writer = None

        reader = set(camera.pair[:2]) if camera.pair else set()
        complete = [slot for slot in range(3) if camera.complete[slot]]
        newest = None
        if complete:
            newest = min(complete, key=lambda slot: age(now, camera.stamps[slot]))
        candidates = [slot for slot in range(3) if slot not in reader and slot != newest]
        incomplete = [slot for slot in candidates if not camera.complete[slot]]
        if incomplete:
            chosen = incomplete[0]
        elif candidates:
            chosen = max(candidates, key=lambda slot: age(now, camera.stamps[slot]))
        elif camera.pair and self.overtake_allowed(camera):
            chosen = camera.pair[0]
        else:
            chosen = None

        if chosen is None:
            camera.slips += 1
            self.log.append(("slip", cam, now))
            return None
        camera.complete[chosen] = False
        camera.stamps[chosen] = now
        camera.writer = chosen
        self.log.append(("write", cam, now, chosen))
        return chosen

    # Output picture

    # The reader follows the writer's picture when the writer stays 16 lines ahead from top to bottom,
    # unless the camera's last two pictures failed.
    def followed(self, camera, now):
        if not self.scan_matched or camera.writer is None or camera.active_time is None:
            return False
        if not (camera.last_complete or camera.before_complete):
            return False
        if self.end_line < OVERTAKE_MARGIN_LINES:
            return False
        lead = age(now, camera.stamps[camera.writer])
        if lead >= 1 << 31:
            return False
        top = OVERTAKE_MARGIN_LINES * self.line_time
        bottom = (self.end_line - OVERTAKE_MARGIN_LINES) * self.line_time
        return lead >= top and camera.active_time - lead <= bottom

    # Shorten the trail further for a camera whose active time is more than 16 lines short of E, because
    # its next start would fail the overtaking test while the pair still missed its newest picture.
    def trail(self, camera):
        shortest = TRAIL_SHORTEN_LINES * self.line_time
        if camera.active_time is None:
            return shortest
        return max(shortest, (self.end_line + TRAIL_LEAD_LINES) * self.line_time - camera.active_time)

    def output_start(self, now):
        self.reading = True
        for cam, camera in enumerate(self.cams):
            display_age = 2 * camera.period - self.trail(camera)
            ages = {}
            for slot in range(3):
                if camera.complete[slot] and slot != camera.writer:
                    ages[slot] = age(now, camera.stamps[slot])
            if self.followed(camera, now):
                ages[camera.writer] = age(now, camera.stamps[camera.writer])
            choice = choose_pair(ages, display_age)
            if choice is None:
                camera.pair = None
                camera.phase = 0
            else:
                camera.pair = (choice[0], choice[1])
                camera.phase = choice[2]
            self.log.append(("show", cam, now, camera.pair, camera.phase))

    # One core cycle, events in their fixed order

    def cycle(self, now, ras_pic=False, ras_line=False, out_start=False,
              pic_end=(), pic_done=None, pic_start=()):
        if ras_pic:
            self.raster_picture(now)
        if ras_line:
            self.raster_line(now)
        for cam in pic_end:
            self.picture_end(cam, now)
        for cam, ok in sorted((pic_done or {}).items()):
            self.picture_done(cam, ok)
        if out_start:
            self.output_start(now)
        for cam in sorted(pic_start):
            self.picture_start(cam, now)
