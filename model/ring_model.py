"""Ring frames and the register map of the bands and the top."""

from collections import namedtuple

Register = namedtuple("Register", "name address width access reset")
Frame = namedtuple("Frame", "write target hop address data")

# Bin width of each product: 11 for 2,048 bins a band (release 2.0), 12 for 4,096 (the derivative).
# N_BINS and its shadows hold one bit more, so that the largest count fits.
BIN_WIDTHS = (11, 12)


def band_registers(bin_width=11):
    if bin_width not in BIN_WIDTHS:
        raise ValueError(f"bin width {bin_width}")
    return (
        Register("NCO_FREQ", 0x00, 32, "RW", 0),
        Register("RANGE_ZERO", 0x01, 16, "RW", 0),
        Register("N_BINS", 0x02, bin_width + 1, "RW", 1 << bin_width),
        Register("CONTROL", 0x03, 1, "RW", 1),
        Register("STATUS", 0x04, 3, "RO", 0),
        Register("COMMIT", 0x7F, 0, "WO", None),
    )


def top_registers(bin_width=11):
    if bin_width not in BIN_WIDTHS:
        raise ValueError(f"bin width {bin_width}")
    return (
        Register("SHOT_PERIOD", 0x00, 16, "RW", (1 << bin_width) + 16),
        Register("OFFSET1", 0x01, 16, "RW", 12),
        Register("OFFSET2", 0x02, 16, "RW", 24),
        Register("OFFSET3", 0x03, 16, "RW", 36),
        Register("STROBE_WIDTH", 0x04, 8, "RW", 8),
        Register("CONTROL", 0x05, 2, "RW", 0),
        Register("STATUS", 0x06, 4, "RO", 0),
        *(Register(f"RANGE_ZERO_{k}", 0x10 + k, 16, "RO", 0) for k in range(4)),
        *(Register(f"N_BINS_{k}", 0x14 + k, bin_width + 1, "RO", 1 << bin_width) for k in range(4)),
        Register("COMMIT", 0x7F, 0, "WO", None),
    )


BAND_REGISTERS = band_registers()
TOP_REGISTERS = top_registers()

TOP_TARGET = 4
BROADCAST = 7
RING_NODES = 5
DATA_BITS = 35


def encode_frame(write, target, address, data=0, hop=0):
    """The seven bytes of a frame as the host sends them."""
    if not 0 <= target <= 7 or not 0 <= hop <= 7 or not 0 <= address <= 0x7F:
        raise ValueError("field out of range")
    if not 0 <= data < 1 << DATA_BITS:
        raise ValueError("data wider than 35 bits")
    head = 0x80 | (int(bool(write)) << 6) | (target << 3) | hop
    return bytes([head, address] + [(data >> (7 * group)) & 0x7F for group in range(5)])


def decode_frame(frame):
    frame = list(frame)
    if len(frame) != 7 or not frame[0] & 0x80 or any(byte & 0x80 for byte in frame[1:]):
        raise ValueError(f"not a frame: {frame}")
    data = sum((frame[2 + group] & 0x7F) << (7 * group) for group in range(5))
    return Frame(write=bool(frame[0] & 0x40), target=(frame[0] >> 3) & 7, hop=frame[0] & 7,
                 address=frame[1], data=data)


def ring_bytes(frames, idle=0):
    """Byte stream for ``ring_in``: the frames with ``idle`` idle bytes after each."""
    stream = []
    for frame in frames:
        stream.extend(frame)
        stream.extend([0] * idle)
    return stream


class RingModel:
    """Register contents of the four band nodes and the top node as frames pass them.

    STATUS registers depend on the core's progress, so their reads come back as None (not checked)
    unless ``band_status[k]`` or ``top_status`` is set.
    """

    def __init__(self, bin_width=11):
        self.band_map = band_registers(bin_width)
        self.top_map = top_registers(bin_width)
        self.reset()

    def reset(self):
        """Effect of ``ring_rst_n``."""
        self.bands = [{r.name: r.reset for r in self.band_map if r.access == "RW"} for _ in range(4)]
        self.top = {r.name: r.reset for r in self.top_map if r.access == "RW"}
        self.shadows = {r.name: r.reset for r in self.top_map if r.name[:-2] in ("RANGE_ZERO", "N_BINS")}
        self.band_status = [None] * 4
        self.top_status = None
        self.commits = []

    def _map(self, node):
        return self.band_map if node < TOP_TARGET else self.top_map

    def _read(self, node, address):
        register = next((r for r in self._map(node) if r.address == address), None)
        if register is None or register.access == "WO":
            return 0
        if register.name == "STATUS":
            return self.band_status[node] if node < TOP_TARGET else self.top_status
        if node == TOP_TARGET and register.access == "RO":
            return self.shadows[register.name]
        return (self.bands[node] if node < TOP_TARGET else self.top)[register.name]

    def _write(self, node, address, data):
        register = next((r for r in self._map(node) if r.address == address), None)
        if register is None or register.access == "RO":
            return
        if register.name == "COMMIT":
            self.commits.append((node, dict(self.bands[node]) if node < TOP_TARGET else self.top_view()))
            return
        value = data & ((1 << register.width) - 1)
        if node < TOP_TARGET:
            self.bands[node][register.name] = value
            if register.name in ("RANGE_ZERO", "N_BINS"):
                self.shadows[f"{register.name}_{node}"] = value
        else:
            self.top[register.name] = value

    def send(self, frame):
        """Pass one frame from ``ring_in`` through every node; returns the seven bytes expected at
        ``ring_out`` (an entry is None where the value is not modelled)."""
        fields = decode_frame(frame)
        hop = fields.hop
        data = fields.data
        for node in range(RING_NODES):
            if fields.target in (hop, BROADCAST):
                if fields.write:
                    self._write(node, fields.address, fields.data)
                else:
                    data = self._read(node, fields.address)
            hop = (hop + 1) & 7
        out = list(encode_frame(fields.write, fields.target, fields.address, 0, hop)[:2])
        if data is None:
            return out + [None] * 5
        return out + [(data >> (7 * group)) & 0x7F for group in range(5)]

    def core_request(self):
        """Effect of a ``rst_n`` release on the ring side: every node commits its registers again."""
        for node in range(RING_NODES):
            self._write(node, 0x7F, 0)

    def committed(self):
        """The last set committed at each node: four band dicts and the top dict (None if none)."""
        last = [None] * RING_NODES
        for node, registers in self.commits:
            last[node] = registers
        return last[:TOP_TARGET], last[TOP_TARGET]

    def top_view(self):
        """What the top's check sees: its own registers and its band shadows."""
        view = dict(self.top)
        view.update(self.shadows)
        return view
