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


class LockReference:
    def __init__(self):
        self.reset()

    def reset(self):
        self.config = {name: RESET_VALUES[name] for name in WRITE_MASK}
        self.locked = False
        self.good_run = 0
        self.bad_run = 0
        self.clear_window()
        self.good = self.hold = self.slip = self.clamp = self.inner = False
        self.cause = 0
        self.last_error = 0
        self.last_cross = 0
        self.last_miss = 0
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

    def clear_state(self):
        self.locked = False
        self.good_run = 0
        self.bad_run = 0
        self.clear_window()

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
                    | int(self.inner) << 7)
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

    def step(self, error, weight, hold, cross, miss, slip, clamp, kept, outer, bsn):
        """One set of a running loop. Returns the declared events."""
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
                and 4 * self.outer_sum >= self.cross_sum
                and self.error_sum <= self.config["LOCK_MAX_ERROR"])
        self.good, self.hold, self.slip = good, self.held, self.slip_sum > 0
        self.clamp = self.clamped
        self.inner = 4 * self.outer_sum < self.cross_sum
        self.last_error, self.last_cross, self.last_miss = (self.error_sum, self.cross_sum,
                                                            self.miss_sum)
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
