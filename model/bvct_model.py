# Bitterling-VCT reference model

import sys

QUOTIENT_WIDTH = 18
LINES = 4
TONES = 512
SLOTS = 3
GROUPS = TONES // 4

COEFFICIENT_MIN = -(1 << 19)
COEFFICIENT_MAX = (1 << 19) - 1
EGRESS_MIN = -(1 << 15)
EGRESS_MAX = (1 << 15) - 1
VARIANCE_MAX = 0xFFFF
COUNTER_MAX = 0xFFFF

CONTROL = 0x00
STATUS = 0x01
P_INIT = 0x02
Q_INIT = 0x03
R_INIT = 0x04
TABLE_ADDRESS = 0x05
TABLE_DATA = 0x06
ORDER_ERRORS = 0x07
SATURATIONS = 0x08
OVERRUNS = 0x10

LINE_REINIT_SHIFT = 2
CLIPPED_SHIFT = 4

RESET_VALUES = {P_INIT: 0x4000, Q_INIT: 0x0040, R_INIT: 0x0400, TABLE_ADDRESS: 0}


def clip(value, low, high):
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def update(coefficient, variance, q, r, estimate, width=QUOTIENT_WIDTH):
    """Run one scalar update and return (coefficient, variance, egress, saturated)."""
    prior = min(variance + q, VARIANCE_MAX)
    innovation_variance = prior + r
    gain = 0 if innovation_variance == 0 else (prior << width) // innovation_variance
    half = 1 << (width - 1)

    new_coefficient = []
    egress = []
    saturated = False
    for x, z in zip(coefficient, estimate):
        innovation = z - x
        value = x + ((gain * innovation + half) >> width)
        output, clipped = clip((value + 8) >> 4, EGRESS_MIN, EGRESS_MAX)
        saturated = saturated or clipped
        new_coefficient.append(value)
        egress.append(output)

    new_variance = prior - ((gain * prior + half) >> width)
    return tuple(new_coefficient), new_variance, tuple(egress), saturated


def pack_ingress(estimates, tone, slot, first=False, last=False):
    word = 0
    for line, (real, imaginary) in enumerate(estimates):
        word |= (real & 0xFFFFF) << (40 * line)
        word |= (imaginary & 0xFFFFF) << (40 * line + 20)
    word |= (tone & 0x1FF) << 160
    word |= (slot & 0x3) << 169
    word |= int(bool(first)) << 171
    word |= int(bool(last)) << 172
    return word


def unpack_ingress(word):
    estimates = []
    for line in range(LINES):
        real = signed(word >> (40 * line), 20)
        imaginary = signed(word >> (40 * line + 20), 20)
        estimates.append((real, imaginary))
    tone = (word >> 160) & 0x1FF
    slot = (word >> 169) & 0x3
    first = bool((word >> 171) & 1)
    last = bool((word >> 172) & 1)
    return estimates, tone, slot, first, last


def pack_egress(coefficients, tone, slot, last):
    word = 0
    for line, (real, imaginary) in enumerate(coefficients):
        word |= (real & 0xFFFF) << (32 * line)
        word |= (imaginary & 0xFFFF) << (32 * line + 16)
    word |= (tone & 0x1FF) << 128
    word |= (slot & 0x3) << 137
    word |= int(bool(last)) << 139
    return word


def successor(tone, slot):
    if slot > 2 or (tone == TONES - 1 and slot == 2):
        return None
    if slot < 2:
        return tone, slot + 1
    return tone + 1, 0


class Block:
    """Transaction-level model of bvct_top: words in acceptance order, register writes between them."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.order_errors = 0
        self.saturations = 0
        self.clipped = 0
        self.previous = None
        self.sweep = False
        self.initialize()

    def initialize(self):
        variance = self.registers[P_INIT]
        table_word = (self.registers[R_INIT] << 16) | self.registers[Q_INIT]
        self.coefficients = [(0, 0)] * (LINES * TONES * SLOTS)
        self.variances = [variance] * (LINES * TONES * SLOTS)
        self.tables = [[table_word] * TONES, [table_word] * TONES]
        self.active = 0
        self.sweep_table = 0
        self.swap_pending = False

    def initialize_lines(self, lines):
        variance = self.registers[P_INIT]
        for line in lines:
            start = line * TONES * SLOTS
            for index in range(start, start + TONES * SLOTS):
                self.coefficients[index] = (0, 0)
                self.variances[index] = variance

    def step_clipped(self, clipped, clear):
        """Set the flags of the clipped lines and clear those written with 1, in one cycle."""
        self.clipped = (clipped | (self.clipped & ~clear)) & 0xF

    def request_swap(self):
        if self.swap_pending:
            return
        if self.sweep:
            self.swap_pending = True
        else:
            self.active ^= 1

    def take_swap(self):
        if self.swap_pending:
            self.active ^= 1
            self.swap_pending = False

    def write(self, address, data):
        """Apply a register write; return False when it is answered not accepted."""
        data &= 0xFFFFFFFF
        if address == CONTROL:
            if data & 1:
                self.request_swap()

            # Restart the lines of bits 5 to 2 unless REINIT is set
            # The block holds a swap written with a line initialization until the
            # end, but accepts no word meanwhile, so taking it first gives the same.
            line_mask = (data >> LINE_REINIT_SHIFT) & 0xF
            if data & 2:
                self.initialize()
            elif line_mask:
                self.initialize_lines([line for line in range(LINES) if line_mask >> line & 1])
        elif address in (P_INIT, Q_INIT, R_INIT):
            self.registers[address] = data & 0xFFFF
        elif address == TABLE_ADDRESS:
            self.registers[TABLE_ADDRESS] = data & 0x1FF
        elif address == TABLE_DATA:
            if self.swap_pending:
                return False
            shadow = self.tables[self.active ^ 1]
            shadow[self.registers[TABLE_ADDRESS]] = data
            self.registers[TABLE_ADDRESS] = (self.registers[TABLE_ADDRESS] + 1) % TONES
        elif address == ORDER_ERRORS:
            self.order_errors = 0
        elif address == SATURATIONS:
            self.saturations = 0
        elif address == STATUS:
            self.step_clipped(0, (data >> CLIPPED_SHIFT) & 0xF)
        return True

    def read(self, address):
        if address == STATUS:
            return (self.active | (int(self.swap_pending) << 1) | (int(self.sweep) << 3)
                    | (self.clipped << CLIPPED_SHIFT))
        if address in self.registers:
            return self.registers[address]
        if address == ORDER_ERRORS:
            return self.order_errors
        if address == SATURATIONS:
            return self.saturations
        return 0

    def in_order(self, tone, slot, first, last):
        if slot > 2:
            return False
        if last != (tone == TONES - 1 and slot == 2):
            return False
        if first:
            return tone == 0 and slot == 0
        if self.previous is None:
            return False
        return successor(*self.previous) == (tone, slot)

    def accept(self, word):
        """Take one ingress word; return its egress word, or None for slot 3."""
        estimates, tone, slot, first, last = unpack_ingress(word)
        if not self.in_order(tone, slot, first, last):
            self.order_errors = min(self.order_errors + 1, COUNTER_MAX)
        previous_group = None if self.previous is None else self.previous[0] // 4
        self.previous = (tone, slot)

        # Open a sweep on its table
        if first:
            self.take_swap()
            self.sweep = True
            self.sweep_table = self.active

        # Take a pending swap with the prefetch of group 0
        if self.sweep and tone // 4 == GROUPS - 1 and previous_group != GROUPS - 1:
            self.take_swap()

        egress = None
        if slot < SLOTS:
            table = self.tables[self.sweep_table if self.sweep else self.active]
            results = []
            clipped = 0
            for line in range(LINES):
                index = (line * TONES + tone) * SLOTS + slot
                table_word = table[4 * (tone // 4) + line]
                q = table_word & 0xFFFF
                r = table_word >> 16
                coefficient, variance, output, saturated = update(
                    self.coefficients[index], self.variances[index], q, r, estimates[line])
                self.coefficients[index] = coefficient
                self.variances[index] = variance
                if saturated:
                    self.saturations = min(self.saturations + 1, COUNTER_MAX)
                    clipped |= 1 << line
                results.append(output)
            self.step_clipped(clipped, 0)
            egress = pack_egress(results, tone, slot, last)

        if last:
            self.sweep = False
            self.take_swap()
        return egress


def self_check(count=200000, seed=1):
    """Check that x' stays between x and z and that only y clips, on random and extreme operands."""
    import random
    generator = random.Random(seed)
    extremes = [COEFFICIENT_MIN, COEFFICIENT_MAX, 0, -1, 1]
    variances = [0, 1, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF]
    for _ in range(count):
        x = tuple(generator.choice(extremes) if generator.random() < 0.3
                  else generator.randint(COEFFICIENT_MIN, COEFFICIENT_MAX) for _ in range(2))
        z = tuple(generator.choice(extremes) if generator.random() < 0.3
                  else generator.randint(COEFFICIENT_MIN, COEFFICIENT_MAX) for _ in range(2))
        p, q, r = (generator.choice(variances) if generator.random() < 0.3
                   else generator.randint(0, VARIANCE_MAX) for _ in range(3))
        coefficient, variance, egress, saturated = update(x, p, q, r, z)
        assert 0 <= variance <= VARIANCE_MAX
        for old, new, target in zip(x, coefficient, z):
            assert min(old, target) <= new <= max(old, target)
        assert saturated == any(value >= COEFFICIENT_MAX - 7 for value in coefficient)
    return True


def line_check(seed=1):
    """Check that a line initialization restarts only its lines and keeps the tables and a pending swap."""
    import copy
    import random
    generator = random.Random(seed)

    def sweep_words(first_tone, last_tone):
        words = []
        for tone in range(first_tone, last_tone + 1):
            for slot in range(SLOTS):
                estimates = [(generator.randint(COEFFICIENT_MIN, COEFFICIENT_MAX),
                              generator.randint(COEFFICIENT_MIN, COEFFICIENT_MAX)) for _ in range(LINES)]
                words.append(pack_ingress(estimates, tone, slot, tone == 0 and slot == 0,
                                          tone == TONES - 1 and slot == 2))
        return words

    def egress_of_line(word, line):
        return (word >> (32 * line)) & 0xFFFFFFFF

    # Make table 1 active with its own group 0
    tracking = Block()
    for address, data in ((TABLE_ADDRESS, 0), (TABLE_DATA, 0x03000100), (TABLE_DATA, 0x02000080),
                          (TABLE_DATA, 0x01000040), (TABLE_DATA, 0x00800020), (CONTROL, 1)):
        tracking.write(address, data)
    assert tracking.active == 1

    # Cut a sweep with a swap pending, beside a copy that runs no line initialization
    first_part = sweep_words(0, 99)
    for word in first_part[:150]:
        tracking.accept(word)
    tracking.write(CONTROL, 1)
    for word in first_part[150:]:
        tracking.accept(word)
    reference = copy.deepcopy(tracking)
    tables = copy.deepcopy(tracking.tables)

    tracking.write(P_INIT, 0x2000)
    reference.write(P_INIT, 0x2000)
    tracking.write(CONTROL, 1 << (LINE_REINIT_SHIFT + 1))
    assert tracking.tables == tables and tracking.active == 1 and tracking.swap_pending
    restarted = range(TONES * SLOTS, 2 * TONES * SLOTS)
    assert all(tracking.coefficients[index] == (0, 0) for index in restarted)
    assert all(tracking.variances[index] == 0x2000 for index in restarted)

    # Resume in order: the other lines match the copy, and the swap waits for tone 508
    for word in sweep_words(100, TONES - 1):
        ours = tracking.accept(word)
        theirs = reference.accept(word)
        for line in (0, 2, 3):
            assert egress_of_line(ours, line) == egress_of_line(theirs, line)
        _, tone, _, _, _ = unpack_ingress(word)
        assert tracking.swap_pending == (tone < TONES - 4)
    assert tracking.active == 0 and tracking.order_errors == 0

    # Bits 5 to 2 clear change nothing, and REINIT wins over them
    coefficients = list(tracking.coefficients)
    tracking.write(CONTROL, 0)
    assert tracking.coefficients == coefficients
    tracking.write(CONTROL, 1)
    assert tracking.active == 1
    tracking.write(CONTROL, 0x3E)
    assert tracking.active == 0 and not tracking.swap_pending
    assert all(table == [(0x0400 << 16) | 0x0040] * TONES for table in tracking.tables)
    assert all(coefficient == (0, 0) for coefficient in tracking.coefficients)
    return True


def clip_check():
    """Check that clipped lines set their flags, also at the counter's ceiling, and only writes of 1 clear them."""
    top = (COEFFICIENT_MAX, 0)

    def clip_word(block, lines, position):
        tone, slot = divmod(position % (TONES * SLOTS), SLOTS)
        estimates = [top if lines >> line & 1 else (0, 0) for line in range(LINES)]
        return block.accept(pack_ingress(estimates, tone, slot, position == 0))

    def flags(block):
        return block.read(STATUS) >> CLIPPED_SHIFT

    # With R at 0 the gain is 1, so a line estimated at the top clips
    block = Block()
    block.write(R_INIT, 0)
    block.write(CONTROL, 2)
    for line in range(LINES):
        clip_word(block, 1 << line, line)
        assert flags(block) == 1 << line and block.saturations == line + 1
        block.write(STATUS, 0xF0)
        assert flags(block) == 0

    # Clear one bit, and write bits 7 to 4 at 0
    clip_word(block, 0b1010, 4)
    clip_word(block, 0b0101, 5)
    assert flags(block) == 0xF
    status = block.read(STATUS) & 0xF
    block.write(STATUS, 0x20)
    assert flags(block) == 0b1101
    for data in (0, 0x0F, 0xFFFFFF0F):
        block.write(STATUS, data)
        assert flags(block) == 0b1101 and block.read(STATUS) & 0xF == status

    # REINIT, a line initialization and a SATURATIONS write keep them
    block.write(CONTROL, 2)
    block.write(CONTROL, 0x3C)
    block.write(SATURATIONS, 0)
    assert flags(block) == 0b1101 and block.saturations == 0

    # A set wins over a clear in the same cycle
    block.step_clipped(0b0001, 0b0011)
    assert flags(block) == 0b1101

    # A saturated counter still sets a flag
    block.write(STATUS, 0xF0)
    for position in range(16384):
        clip_word(block, 0xF, position)
    assert block.saturations == COUNTER_MAX
    block.write(STATUS, 0xF0)
    clip_word(block, 0b0100, 16384)
    assert flags(block) == 0b0100 and block.saturations == COUNTER_MAX

    # A core reset clears them
    block.reset()
    assert flags(block) == 0
    return True


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "check":
        self_check()
        print("model: update check passed")
        line_check()
        print("model: line initialization check passed")
        clip_check()
        print("model: clip flag check passed")
        print("model check passed")
    elif len(sys.argv) > 1 and sys.argv[1] == "generate":
        import os
        sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
        import generate
        generate.main()
    else:
        print("usage: bvct_model.py check|generate")
