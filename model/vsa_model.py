# ----------------------------------------------------------------------
# vsa_model.py: reference model of the volume scan assembler
# ----------------------------------------------------------------------

PARTITIONS = 4
COLUMNS = 16
ROWS = 128
VOXELS = COLUMNS * ROWS
BANK_WORDS = 512
FRAME_WORDS = 512

# GEOM_NODES: node columns, node rows, column step, row step
GRIDS = {
    51: (3, 17, 8, 8),
    34: (2, 17, 16, 8),
    27: (3, 9, 8, 16),
}

# Register offsets
CTRL = 0x0000
STATUS = 0x0004
BIN_WIDTH = 0x0008
HYST = 0x000C
POSITION = 0x0010
BIN = 0x0014
ENC_ERRORS = 0x0018
LINK_ERRORS = 0x001C


def node_law_address(partition, node):
    return 0x1000 + 0x400 * partition + 8 * node


def node_sample_address(partition, node):
    return 0x1004 + 0x400 * partition + 8 * node


def perr_count_address(partition):
    return 0x1200 + 0x400 * partition


def perr_addr_address(partition):
    return 0x1204 + 0x400 * partition


def parity(value):
    return bin(value).count("1") & 1


def make_voxel(amplitude, time_of_flight):
    body = (amplitude << 8) | (time_of_flight << 1)
    return body | parity(body)


def sample_of(frame, law, sample):
    word = frame[16 * law + sample // 8]
    return (word >> (8 * (sample % 8))) & 0xFF


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

class Node:
    def __init__(self, law=0, sample=0, covered=0):
        self.law = law
        self.sample = sample
        self.covered = covered

    def law_word(self):
        return self.law | (self.covered << 15)


def voxel_map(nodes, geom_nodes):
    """Per voxel (128*c + r): (L, L1, f, s, covered), as in section 2.3."""
    node_cols, node_rows, col_step, row_step = GRIDS[geom_nodes]
    shift = (col_step * row_step).bit_length() - 1
    half = 1 << (shift - 1)
    result = []
    for column in range(COLUMNS):
        i, u = divmod(column, col_step)
        for row in range(ROWS):
            j, v = divmod(row, row_step)
            n00 = nodes[i * node_rows + j]
            n10 = nodes[(i + 1) * node_rows + j]
            n01 = nodes[i * node_rows + j + 1]
            n11 = nodes[(i + 1) * node_rows + j + 1]
            w00 = (col_step - u) * (row_step - v)
            w10 = u * (row_step - v)
            w01 = (col_step - u) * v
            w11 = u * v
            law_sum = n00.law * w00 + n10.law * w10 + n01.law * w01 + n11.law * w11
            sample_sum = (n00.sample * w00 + n10.sample * w10
                          + n01.sample * w01 + n11.sample * w11)
            law_q = (law_sum + half) >> shift
            sample_q = (sample_sum + half) >> shift
            law = law_q >> 4
            fraction = law_q & 15
            law_next = 31 if law == 31 else law + 1
            sample = min((sample_q + 8) >> 4, 127)
            covered = n00.covered & n10.covered & n01.covered & n11.covered
            result.append((law, law_next, fraction, sample, covered))
    return result


def sweep(frame, mapping):
    """Interpolated (amplitude, sample, covered) for every voxel of one partition."""
    result = []
    for law, law_next, fraction, sample, covered in mapping:
        a0 = sample_of(frame, law, sample)
        a1 = sample_of(frame, law_next, sample)
        amplitude = (a0 * (16 - fraction) + a1 * fraction + 8) >> 4
        result.append((amplitude, sample, covered))
    return result


# ----------------------------------------------------------------------
# Encoder and bin tracker
# ----------------------------------------------------------------------

class Encoder:
    def __init__(self):
        self.bin_width = 1024
        self.hyst = 0
        self.reset()

    def reset(self):
        self.position = 0
        self.bin = 0
        self.low = 0
        self.errors = 0

    def zero(self):
        self.position = 0
        self.bin = 0
        self.low = 0

    def track(self):
        # Steps repeated until settled
        while True:
            if self.position >= self.low + self.bin_width + self.hyst:
                self.bin += 1
                self.low += self.bin_width
            elif self.position < self.low - self.hyst:
                self.bin -= 1
                self.low -= self.bin_width
            else:
                return

    def step(self, direction):
        self.position += direction
        self.track()

    def illegal(self):
        self.errors = min(self.errors + 1, 0xFFFF)

    def bin16(self):
        return self.bin & 0xFFFF


# ----------------------------------------------------------------------
# Assembler
# ----------------------------------------------------------------------

class Slice:
    def __init__(self, bin_value, sequence):
        self.bin = bin_value
        self.sequence = sequence
        self.frames = 0
        self.parity_error = False
        self.banks = [[0] * VOXELS for _ in range(PARTITIONS)]


class Assembler:
    def __init__(self, geom_nodes=51):
        self.geom_nodes = geom_nodes
        self.encoder = Encoder()
        self.output = []
        self.reset()

    def reset(self):
        """rst_n: every clk register returns to its reset value."""
        self.enable = False
        self.encoder.bin_width = 1024
        self.encoder.hyst = 0
        self.encoder.reset()
        self.link_errors = 0
        self.sequence = 0
        self.current = None
        self.link_flag = False
        self.encoder_flag = False
        self.perr_count = [0] * PARTITIONS
        self.perr_addr = [0] * PARTITIONS
        self.nodes = [[Node() for _ in range(self.geom_nodes)] for _ in range(PARTITIONS)]
        self.mappings = [None] * PARTITIONS

    # Register access
    def paused(self):
        return not self.enable

    def write(self, address, data):
        """Returns True for OKAY, False for ERROR."""
        if address == CTRL:
            self.enable = bool(data & 1)
            if data & 2:
                self.close()
            if data & 4:
                self.encoder.zero()
            return True
        # The tracker compares continuously, so new settings move the bin at once
        if address == BIN_WIDTH:
            self.encoder.bin_width = data & 0xFFFF
            self.encoder.track()
            return True
        if address == HYST:
            self.encoder.hyst = data & 0xFFFF
            self.encoder.track()
            return True
        if address == ENC_ERRORS:
            self.encoder.errors = 0
            return True
        if address == LINK_ERRORS:
            self.link_errors = 0
            return True
        if address in (STATUS, POSITION, BIN):
            return False
        decoded = self.decode_partition(address)
        if decoded is None:
            return False
        partition, offset = decoded
        if offset == 0x200:
            self.perr_count[partition] = 0
            return True
        if offset == 0x204:
            return False
        if offset < 8 * self.geom_nodes:
            if not self.paused():
                return False
            node = self.nodes[partition][offset // 8]
            if offset % 8 == 0:
                node.law = data & 0x1FF
                node.covered = (data >> 15) & 1
            else:
                node.sample = data & 0x7FF
            self.mappings[partition] = None
            return True
        return False

    def read(self, address):
        """Returns the read data, or None for an ERROR response."""
        if address == CTRL:
            return int(self.enable)
        if address == BIN_WIDTH:
            return self.encoder.bin_width
        if address == HYST:
            return self.encoder.hyst
        if address == POSITION:
            return self.encoder.position & 0xFFFFFFFF
        if address == BIN:
            return self.encoder.bin & 0xFFFFFFFF
        if address == ENC_ERRORS:
            return self.encoder.errors
        if address == LINK_ERRORS:
            return self.link_errors
        decoded = self.decode_partition(address)
        if decoded is None:
            return None
        partition, offset = decoded
        if offset == 0x200:
            return self.perr_count[partition]
        if offset == 0x204:
            return self.perr_addr[partition]
        if offset < 8 * self.geom_nodes:
            node = self.nodes[partition][offset // 8]
            return node.law_word() if offset % 8 == 0 else node.sample
        return None

    @staticmethod
    def decode_partition(address):
        if address < 0x1000 or address >= 0x2000 or address & 3:
            return None
        partition = (address - 0x1000) // 0x400
        offset = (address - 0x1000) % 0x400
        if offset >= 0x208:
            return None
        return partition, offset

    # Encoder events
    def encoder_step(self, direction):
        self.encoder.step(direction)

    def encoder_illegal(self):
        self.encoder.illegal()
        self.encoder_flag = True

    def link_error(self):
        self.link_errors = min(self.link_errors + 1, 0xFFFF)
        self.link_flag = True

    # Slices
    def mapping(self, partition):
        if self.mappings[partition] is None:
            self.mappings[partition] = voxel_map(self.nodes[partition], self.geom_nodes)
        return self.mappings[partition]

    def close(self):
        """Closes the current slice, or drops the command while none is open."""
        if self.current is None:
            return
        done = self.current
        self.current = None
        header = (done.bin & 0xFFFF) | (done.sequence << 16) | ((done.frames & 0xFFFF) << 32)
        # The flags are taken at the close, which matches the header's own
        # moment only while no closed slice waits for the output.
        header |= int(done.parity_error) << 48
        header |= int(self.link_flag) << 49
        header |= int(self.encoder_flag) << 50
        self.link_flag = False
        self.encoder_flag = False
        words = [header]
        for partition in range(PARTITIONS):
            bank = done.banks[partition]
            for address in range(BANK_WORDS):
                column = address // 32
                row = 4 * (address % 32)
                word = 0
                for m in range(4):
                    word |= bank[128 * column + row + m] << (16 * m)
                words.append(word)
        self.output.append(words)

    def frame(self, data, upsets=()):
        """A kept frame, tagged with the current bin. upsets: (partition, word, bit)."""
        if not self.enable:
            return False
        tag = self.encoder.bin16()
        if self.current is not None and self.current.bin != tag:
            self.close()
        first = self.current is None
        if first:
            self.current = Slice(tag, self.sequence)
            self.sequence = (self.sequence + 1) & 0xFFFF
        target = self.current
        flips = {}
        for partition, word, bit in upsets:
            column = word // 32
            row = 4 * (word % 32) + bit // 16
            key = (partition, 128 * column + row)
            flips[key] = flips.get(key, 0) ^ (1 << (bit % 16))
        for partition in range(PARTITIONS):
            bank = target.banks[partition]
            values = sweep(data, self.mapping(partition))
            for voxel, (amplitude, sample, covered) in enumerate(values):
                new = make_voxel(amplitude, sample) if covered else 0
                if first:
                    bank[voxel] = new
                    continue
                old = bank[voxel] ^ flips.get((partition, voxel), 0)
                if parity(old):
                    self.perr_count[partition] = min(self.perr_count[partition] + 1, 0xFFFF)
                    self.perr_addr[partition] = (1 << 31) | (2048 * partition + voxel)
                    target.parity_error = True
                    bank[voxel] = new
                elif covered and amplitude > (old >> 8):
                    bank[voxel] = new
                else:
                    bank[voxel] = old
        target.frames += 1
        return True

    def slice_open(self):
        return self.current is not None
