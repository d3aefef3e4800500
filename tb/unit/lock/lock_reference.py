"""Window statistic and lock state of the lock detector, set by set."""

from lawu import formats

REG = {name: formats.REGISTERS[name]["addr"] for name in formats.REGISTERS
       if name.startswith(("LOCK_", "LOSS_")) and formats.REGISTERS[name]["domain"] == "sample"}
RESET_VALUES = {name: formats.REGISTERS[name]["reset"][0] for name in REG}
WRITE_MASK = {"LOCK_WINDOW": 0xFFFF, "LOCK_MIN_CROSS": 0x3FFFF, "LOCK_MAX_ERROR": 0xFFFFFFFF,
              "LOCK_MAX_MISS": 0x3FFFF, "LOCK_COUNTS": 0xFFFF, "LOCK_MAX_KEPT": 0x3FFFF}

RELEASE, RUN_CLEARED, CLOCK = 1, 2, 3
WINDOW_MIN = 16
E_MAX = (1 << 32) - 1
S_MAX = 255
MISS_FIELD_MAX = 16383
SLOTS = 4
VALID_MASKS = {(1 << count) - 1: count for count in range(SLOTS + 1)}


class LockReference:
    def __init__(self):
        self.reset()

    def reset(self):
        self.config = {name: RESET_VALUES[name] for name in WRITE_MASK}
        self.clear_state()
        self.good = self.hold = self.slip = self.clamp = self.inner = False
        self.paired = self.over_kept = False
        self.cause = 0
        self.last_error = 0
        self.last_cross = 0
        self.last_miss = 0
        self.last_outer = 0
        self.last_adjacent = 0
        self.peak = 0
        self.lock_bsn = 0
        self.loss_bsn = 0
        self.lock_high = 0
        self.loss_high = 0

    def clear_window(self):
        self.count = 0
        self.error_sum = 0
        self.cross_sum = 0
        self.miss_sum = 0
        self.slip_sum = 0
        self.held = False
        self.clamped = False
        self.kept_sum = 0
        self.outer_sum = 0
        self.adjacent_sum = 0

    def clear_state(self):
        self.locked = False
        self.good_run = 0
        self.bad_run = 0
        self.clear_window()
        # No boundary before slot 0 after a reset, a run start or a request
        self.crossed_before = False

    def write(self, name, value):
        if name not in WRITE_MASK:
            return
        value &= WRITE_MASK[name]
        if name == "LOCK_WINDOW":
            value = max(value, WINDOW_MIN)
        if name == "LOCK_MIN_CROSS":
            value = max(value, 1)
        self.config[name] = value

    def read(self, name):
        if name in self.config:
            return self.config[name]
        if name == "LOCK_STATUS":
            return (int(self.locked) | int(self.good) << 1 | int(self.hold) << 2
                    | int(self.slip) << 3 | self.cause << 4 | int(self.clamp) << 6
                    | int(self.inner) << 7 | int(self.paired) << 8 | int(self.over_kept) << 9)
        if name == "LOCK_LAST_ERROR":
            return self.last_error
        if name == "LOCK_LAST_COUNTS":
            return self.last_cross | min(self.last_miss, MISS_FIELD_MAX) << 18
        if name == "LOCK_PEAK_ERROR":
            return self.peak
        # A read of the low half latches the high half
        if name == "LOCK_BSN_LOW":
            self.lock_high = self.lock_bsn >> 32
            return self.lock_bsn & 0xFFFFFFFF
        if name == "LOCK_BSN_HIGH":
            return self.lock_high
        if name == "LOSS_BSN_LOW":
            self.loss_high = self.loss_bsn >> 32
            return self.loss_bsn & 0xFFFFFFFF
        if name == "LOSS_BSN_HIGH":
            return self.loss_high
        raise KeyError(name)

    def counts(self):
        acquire = self.config["LOCK_COUNTS"] & 0xFF
        release = self.config["LOCK_COUNTS"] >> 8 & 0xFF
        return max(acquire, 1), max(release, 1)

    def declare_loss(self, cause, bsn):
        self.cause = cause
        self.loss_bsn = bsn
        return ("loss", cause)

    def run_cleared(self, bsn):
        """A set or cycle with run clear. Returns the declared events."""
        events = []
        if self.locked:
            events.append(self.declare_loss(RUN_CLEARED, bsn))
        self.clear_state()
        return events

    def unlock(self, bsn):
        """The unlock request as seen by the sample side."""
        events = []
        if self.locked:
            events.append(self.declare_loss(CLOCK, bsn))
        self.clear_state()
        return events

    def adjacent(self, slot_cross, slot_valid):
        """Crossings of the set whose boundary before also timed one. The carry passes over
        sets without a valid slot and across window ends."""
        assert slot_valid in VALID_MASKS, f"valid slots {slot_valid:#x} are not the first ones"
        assert slot_cross & ~slot_valid == 0, f"crossing {slot_cross:#x} on an invalid slot"
        count = 0
        for slot in range(VALID_MASKS[slot_valid]):
            crossed = bool(slot_cross >> slot & 1)
            count += crossed and self.crossed_before
            self.crossed_before = crossed
        return count

    def step(self, error, weight, hold, cross, miss, slip, clamp, kept, outer, slot_cross,
             slot_valid, bsn):
        """One set of a running loop, with its crossing and valid slots as masks (bit j for
        slot j). Returns the declared events."""
        self.adjacent_sum += self.adjacent(slot_cross, slot_valid)
        if weight > 0 and not hold:
            self.error_sum = min(self.error_sum + abs(error), E_MAX)
        self.cross_sum += cross
        self.miss_sum += miss
        self.slip_sum = min(self.slip_sum + slip, S_MAX)
        self.held = self.held or bool(hold)
        self.clamped = self.clamped or bool(clamp)
        self.kept_sum += kept
        self.outer_sum += outer
        self.count += 1
        if self.count < self.config["LOCK_WINDOW"]:
            return []

        good = (not self.held and self.slip_sum == 0 and not self.clamped
                and self.cross_sum >= self.config["LOCK_MIN_CROSS"]
                and self.miss_sum <= self.config["LOCK_MAX_MISS"]
                and self.kept_sum <= self.config["LOCK_MAX_KEPT"]
                and 8 * self.outer_sum >= self.cross_sum
                and 8 * self.adjacent_sum >= self.cross_sum
                and self.error_sum <= self.config["LOCK_MAX_ERROR"])
        self.good, self.hold, self.slip = good, self.held, self.slip_sum > 0
        self.clamp = self.clamped
        self.inner = 8 * self.outer_sum < self.cross_sum
        self.paired = 8 * self.adjacent_sum < self.cross_sum
        self.over_kept = self.kept_sum > self.config["LOCK_MAX_KEPT"]
        self.last_error, self.last_cross, self.last_miss = (self.error_sum, self.cross_sum,
                                                            self.miss_sum)
        self.last_outer, self.last_adjacent = self.outer_sum, self.adjacent_sum
        self.peak = max(self.peak, self.error_sum)
        self.clear_window()

        events = []
        acquire, release = self.counts()
        if not self.locked:
            if good:
                self.good_run += 1
                if self.good_run >= acquire:
                    self.locked = True
                    self.good_run = 0
                    self.lock_bsn = bsn
                    self.peak = 0
                    events.append(("lock", 0))
            else:
                self.good_run = 0
        else:
            if good:
                self.bad_run = 0
            else:
                self.bad_run += 1
                if self.bad_run >= release:
                    self.locked = False
                    self.bad_run = 0
                    events.append(self.declare_loss(RELEASE, bsn))
        return events
