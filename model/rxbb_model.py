import numpy as np

SYMBOL_WORDS = 124
CHIPS = 31
LAG_GROUPS = 124
LAGS = 496
GAP = 32
CORR_DELAY = 120
TAP_WORDS = 256
INDEX_MASK = (1 << 40) - 1

REGISTERS = {
    0x00: ("ID", 0x5231, False),
    0x01: ("CTRL", 0x4, True),
    0x02: ("CODE_LO", 0x4D21, True),
    0x03: ("CODE_MID", 0x5D8F, True),
    0x04: ("CODE_HI", 0x0, True),
    0x05: ("BLOCK_N", 8, True),
    0x06: ("ACC_SHIFT", 0, True),
    0x07: ("DET_FACTOR", 32, True),
    0x08: ("FP_FACTOR", 64, True),
    0x09: ("WIN_BACK", 16, True),
    0x0A: ("SOFT_SHIFT", 8, True),
    0x0B: ("SFD_PATTERN", 0x35, True),
    0x0C: ("PAYLOAD_LEN", 16, True),
    0x0D: ("SFD_TIMEOUT", 64, True),
    0x0E: ("FINGERS", None, False),
    0x0F: ("SCRATCH", 0, True),
}
ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}
FIELD_MASK = {
    "ID": 0x7FFF, "CTRL": 0x7, "CODE_LO": 0x7FFF, "CODE_MID": 0x7FFF, "CODE_HI": 0x1,
    "BLOCK_N": 0x7F, "ACC_SHIFT": 0x7, "DET_FACTOR": 0xFF, "FP_FACTOR": 0xFF, "WIN_BACK": 0x7F,
    "SOFT_SHIFT": 0xF, "SFD_PATTERN": 0xFF, "PAYLOAD_LEN": 0xFFF, "SFD_TIMEOUT": 0xFF,
    "FINGERS": 0x7, "SCRATCH": 0x7FFF,
}

OP_WRITE = 1
OP_READ = 2
OP_EST_READ = 3

TAG_SOFT = 1
TAG_TIME_LOW = 2
TAG_TIME_HIGH = 3
TAG_STATUS = 4
TAG_REGISTER = 5
TAG_ESTIMATE = 6

EVENT_DETECT = 1
EVENT_ESTIMATE = 2
EVENT_FINGER = 3
EVENT_SFD = 4
EVENT_SFD_TIMEOUT = 5
EVENT_END = 6
EVENT_ABORT = 7


# integer helpers

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_tap(value):
    return max(-127, min(127, (value + 128) >> 8))


def code_signs(code):
    return [-1 if (code >> k) & 1 else 1 for k in range(CHIPS)]


def code_from_registers(values):
    return (values["CODE_LO"] & 0x7FFF) | ((values["CODE_MID"] & 0x7FFF) << 15) | ((values["CODE_HI"] & 1) << 30)


def to_byte(value):
    return value & 0xFF


# adc words

def unpack_words(words):
    count = len(words)
    samples = np.zeros((count, 4, 2), dtype=np.int64)
    for phase in range(4):
        for component in range(2):
            shift = 16 * phase + 8 * component
            raw = np.array([(word >> shift) & 0xFF for word in words], dtype=np.int64)
            samples[:, phase, component] = np.where(raw >= 128, raw - 256, raw)
    return samples


# dc removal

def remove_dc(samples, enabled=True):
    count = len(samples)
    result = np.empty_like(samples)
    if not enabled:
        result[:] = samples
        return result, [0, 0]

    acc = [0, 0]
    raw = samples.tolist()
    for m in range(count):
        for component in range(2):
            mean = acc[component] >> 10
            total = 0
            for phase in range(4):
                x = raw[m][phase][component]
                result[m, phase, component] = saturate(x - mean, 8)
                total += x
            acc[component] = acc[component] + total - (acc[component] >> 8)
            if not -(1 << 18) <= acc[component] < (1 << 18):
                raise ValueError("dc sum leaves 19 bits at word %d" % m)
    return result, acc


# correlator

def correlate(clean, code):
    count = len(clean)
    padded = np.concatenate([np.zeros((CORR_DELAY, 4, 2), dtype=np.int64), clean])
    output = np.zeros((count, 4, 2), dtype=np.int64)
    for k, sign in enumerate(code_signs(code)):
        output += sign * padded[4 * k:4 * k + count]
    return output


def lag_group(word):
    return (word - CORR_DELAY) % LAG_GROUPS


# block schedule

def first_block_start(search_start):
    return -(-(search_start + 128) // 256) * 256


def block_end(start, block_n):
    return start + SYMBOL_WORDS * block_n - 1


def next_block_start(end):
    return end + 1 + GAP


# accumulation

def accumulate_block(correlation, start, block_n, acc_shift):
    sums = np.zeros((LAG_GROUPS, 4, 2), dtype=np.int64)
    for symbol in range(block_n):
        first = start + SYMBOL_WORDS * symbol
        segment = correlation[first:first + SYMBOL_WORDS] >> acc_shift
        groups = [lag_group(first + t) for t in range(SYMBOL_WORDS)]
        if symbol == 0:
            sums[groups] = np.clip(segment, -32768, 32767)
        else:
            sums[groups] = np.clip(sums[groups] + segment, -32768, 32767)
    return sums


def energy_of(pair):
    return int(pair[0]) * int(pair[0]) + int(pair[1]) * int(pair[1])


# pass 1

def pass_one(sums, start, block_n):
    last_symbol = start + SYMBOL_WORDS * (block_n - 1)
    best = None
    noise = 0
    for t in range(SYMBOL_WORDS):
        group = lag_group(last_symbol + t)
        for phase in range(4):
            energy = energy_of(sums[group, phase])
            noise += energy
            if best is None or energy > best[0]:
                best = (energy, group, phase)
    return best[0], best[1], best[2], noise


def is_detected(peak_energy, noise, det_factor):
    return peak_energy * 512 > det_factor * noise


def window_start(peak_group, win_back):
    return (peak_group - win_back) % LAG_GROUPS


# pass 2

def pass_two(sums, window):
    energies = []
    rounded = []
    for u in range(LAG_GROUPS):
        group = (window + u) % LAG_GROUPS
        energies.append([energy_of(sums[group, phase]) for phase in range(4)])
        rounded.append([(round_tap(int(sums[group, phase, 0])), round_tap(int(sums[group, phase, 1])))
                        for phase in range(4)])
    return energies, rounded


def first_path(energies, peak_energy, fp_factor):
    threshold = (peak_energy * fp_factor) >> 8
    for u in range(LAG_GROUPS):
        for phase in range(4):
            if energies[u][phase] >= threshold:
                return u, phase
    raise AssertionError("the peak always reaches the first-path threshold")


def select_fingers(energies, count):
    groups = []
    for u in range(LAG_GROUPS):
        strongest = max(energies[u])
        lane = energies[u].index(strongest)
        groups.append((strongest, u, lane))
    groups.sort(key=lambda item: (-item[0], item[1]))
    return [(u, lane) for _, u, lane in groups[:count]]


def tap_word(rounded_group):
    word = 0
    for phase in range(4):
        i_value, q_value = rounded_group[phase]
        word |= (to_byte(i_value) | (to_byte(q_value) << 8)) << (16 * phase)
    return word


# rake

def rake_start(end, window):
    low = end - 243
    return low + (window - low) % LAG_GROUPS


def despread(clean, first_word, lane, signs):
    words = first_word + 4 * np.arange(CHIPS)
    chips = clean[words, lane, :]
    return [int(np.dot(signs, chips[:, 0])), int(np.dot(signs, chips[:, 1]))]


def soft_symbol(clean, r0, symbol, fingers, weights, signs, soft_shift):
    combined = 0
    for (u, lane), (weight_i, weight_q) in zip(fingers, weights):
        d_i, d_q = despread(clean, r0 + SYMBOL_WORDS * symbol + u, lane, signs)
        combined += weight_i * d_i + weight_q * d_q
    return saturate(combined >> soft_shift, 16), combined


def sfd_pattern_at(signs_seen, symbol):
    pattern = 0
    for age in range(8):
        pattern = (pattern << 1) | signs_seen[symbol - 7 + age]
    return pattern


def timestamp(r0, sfd_symbol, first_u, first_lane):
    return (4 * (r0 + SYMBOL_WORDS * sfd_symbol + first_u) + first_lane) & INDEX_MASK


def reception_end(end, last_symbol):
    return end + 200 + SYMBOL_WORDS * (last_symbol + 2)


# receive words

def status_word(event, payload):
    return (TAG_STATUS << 28) | (event << 24) | (payload & 0xFFFFFF)


def detect_word(start, peak_lag):
    return status_word(EVENT_DETECT, ((start & 0x7FFF) << 9) | peak_lag)


def estimate_status_word(buffer, window, first_u, first_lane):
    return status_word(EVENT_ESTIMATE, (buffer << 23) | (window << 16) | (first_u << 9) | (first_lane << 7))


def finger_word(number, offset):
    return status_word(EVENT_FINGER, (number << 21) | offset)


def soft_word(number, value):
    return (TAG_SOFT << 28) | ((number & 0xFFF) << 16) | (value & 0xFFFF)


def time_words(value):
    return [(TAG_TIME_LOW << 28) | (value & 0xFFFFFFF), (TAG_TIME_HIGH << 28) | ((value >> 28) & 0xFFF)]


def register_word(address, value):
    return (TAG_REGISTER << 28) | (address << 16) | (value & 0x7FFF)


def estimate_words(address, word):
    result = []
    for lane in range(4):
        lane_value = (word >> (16 * lane)) & 0xFFFF
        result.append((TAG_ESTIMATE << 28) | (address << 20) | (lane << 18) | lane_value)
    return result


# registers and command decoder

class RegisterFile:
    def __init__(self, fingers):
        self.fingers = fingers
        self.reset()

    def reset(self):
        self.values = {name: (self.fingers if reset is None else reset)
                       for _, (name, reset, _) in REGISTERS.items()}

    def write(self, address, data):
        if address not in REGISTERS or not REGISTERS[address][2]:
            return
        name = REGISTERS[address][0]
        # the clipped registers clip the whole 15-bit value
        if name == "BLOCK_N":
            value = min(64, max(2, data))
        elif name == "WIN_BACK":
            value = min(123, data)
        elif name == "PAYLOAD_LEN":
            value = min(4095, max(1, data))
        else:
            value = data & FIELD_MASK[name]
        self.values[name] = value

    def read(self, address):
        if address not in REGISTERS:
            return 0
        return self.values[REGISTERS[address][0]]

    def config(self):
        values = dict(self.values)
        values["CODE"] = code_from_registers(values)
        return values


class CommandDecoder:
    def __init__(self):
        self.pending_write = None

    def reset(self):
        self.pending_write = None

    def take(self, word):
        if word & 0x8000:
            self.pending_write = None
            opcode = (word >> 12) & 0x7
            address = word & 0xFF
            if opcode == OP_WRITE:
                self.pending_write = address
                return None
            if opcode == OP_READ:
                return ("read", address)
            if opcode == OP_EST_READ:
                return ("est_read", address)
            return None
        if self.pending_write is None:
            return None
        address = self.pending_write
        self.pending_write = None
        return ("write", address, word & 0x7FFF)


# packet after a detection

def receive_packet(clean, sums, start, end, peak, config, buffer, fingers_count):
    peak_energy, peak_group, peak_phase, noise = peak
    signs = code_signs(config["CODE"])
    window = window_start(peak_group, config["WIN_BACK"])
    energies, rounded = pass_two(sums, window)
    first_u, first_lane = first_path(energies, peak_energy, config["FP_FACTOR"])
    fingers = select_fingers(energies, fingers_count)
    weights = [rounded[u][lane] for u, lane in fingers]
    taps = {(buffer << 7) | u: tap_word(rounded[u]) for u in range(LAG_GROUPS)}
    pass_two_start = next_block_start(end)

    peak_lag = 4 * peak_group + peak_phase
    words = [(end + 20, detect_word(start, peak_lag))]
    estimate_time = pass_two_start + SYMBOL_WORDS + 16
    words.append((estimate_time, estimate_status_word(buffer, window, first_u, first_lane)))
    for number, (u, lane) in enumerate(fingers):
        words.append((estimate_time, finger_word(number, 4 * u + lane)))

    r0 = rake_start(end, window)
    soft = []
    signs_seen = []
    sfd_symbol = None
    symbol = 0
    while symbol < config["SFD_TIMEOUT"]:
        value, _ = soft_symbol(clean, r0, symbol, fingers, weights, signs, config["SOFT_SHIFT"])
        soft.append(value)
        signs_seen.append(1 if value >= 0 else 0)
        if symbol >= 7 and sfd_pattern_at(signs_seen, symbol) == config["SFD_PATTERN"]:
            sfd_symbol = symbol
            break
        symbol += 1

    def symbol_time(index):
        return end + 200 + SYMBOL_WORDS * (index + 2)

    stamp = None
    if sfd_symbol is None:
        last_symbol = config["SFD_TIMEOUT"] - 1
        words.append((symbol_time(last_symbol), status_word(EVENT_SFD_TIMEOUT, config["SFD_TIMEOUT"] & 0xFFF)))
    else:
        stamp = timestamp(r0, sfd_symbol, first_u, first_lane)
        words.append((symbol_time(sfd_symbol), status_word(EVENT_SFD, sfd_symbol & 0xFFF)))
        for word in time_words(stamp):
            words.append((symbol_time(sfd_symbol), word))
        for number in range(config["PAYLOAD_LEN"]):
            symbol = sfd_symbol + 1 + number
            value, _ = soft_symbol(clean, r0, symbol, fingers, weights, signs, config["SOFT_SHIFT"])
            soft.append(value)
            words.append((symbol_time(symbol), soft_word(number, value)))
        last_symbol = sfd_symbol + config["PAYLOAD_LEN"]
        words.append((reception_end(end, last_symbol), status_word(EVENT_END, 0)))

    finish = reception_end(end, last_symbol)
    figures = {
        "S_k": start, "E_k": end, "E_max": peak_energy, "P": noise, "L": peak_lag, "w": window,
        "first_path": (first_u, first_lane), "first_path_offset": 4 * first_u + first_lane,
        "fingers": [4 * u + lane for u, lane in fingers], "weights": weights, "R0": r0,
        "s_sfd": sfd_symbol, "timestamp": stamp, "end": finish, "buffer": buffer,
        "pass_two": (pass_two_start, pass_two_start + SYMBOL_WORDS - 1), "soft": soft,
        "last_symbol_read": r0 + SYMBOL_WORDS * last_symbol + max(u for u, _ in fingers) + CORR_DELAY,
    }
    return words, taps, finish, figures


# whole case

class Result:
    def __init__(self):
        self.receive = []
        self.registers = []
        self.estimate_reads = []
        self.packets = []
        self.searches = []
        self.tap_memory = [None] * TAP_WORDS
        self.tap_history = []
        self.hazards = []


def decode_program(program, fingers):
    registers = RegisterFile(fingers)
    decoder = CommandDecoder()
    rx_events = []
    reads = []
    rx_enable = 0
    for item in program:
        kind, time = item[0], item[1]
        if kind == "sys_reset":
            registers.reset()
            decoder.reset()
            if rx_enable:
                rx_events.append((time, "sys_reset", None))
            rx_enable = 0
            continue
        action = decoder.take(item[2])
        if action is None:
            continue
        if action[0] == "write":
            _, address, data = action
            registers.write(address, data)
            if address == ADDRESS["CTRL"]:
                enable = registers.values["CTRL"] & 1
                if enable and not rx_enable:
                    rx_events.append((time, "rise", registers.config()))
                elif rx_enable and not enable:
                    rx_events.append((time, "fall", None))
                rx_enable = enable
        elif action[0] == "read":
            reads.append((time, "read", action[1], registers.read(action[1])))
        else:
            reads.append((time, "est_read", action[1], None))
    return rx_events, reads


def simulate(adc_words, program, fingers=4, tail=2048, dc_enable=True, latency=0):
    result = Result()
    words = list(adc_words) + [0] * tail
    horizon = len(words)
    samples = unpack_words(words)
    clean, _ = remove_dc(samples, dc_enable)
    rx_events, reads = decode_program(program, fingers)
    rx_events = [(time + latency, kind, config) for time, kind, config in rx_events]
    correlations = {}
    buffer = 0

    def correlation_for(code):
        if code not in correlations:
            correlations[code] = correlate(clean, code)
        return correlations[code]

    index = 0
    while index < len(rx_events):
        time, kind, config = rx_events[index]
        index += 1
        if kind != "rise":
            continue
        following = rx_events[index] if index < len(rx_events) else (None, None, None)
        stop_time, stop_kind = following[0], following[1]
        if stop_time is None:
            stop_time = float("inf")

        block_n = config["BLOCK_N"]
        correlation = correlation_for(config["CODE"])
        search_start = time
        start = first_block_start(search_start)
        result.searches.append({"T": search_start, "S0": start, "margin": (search_start + 128) % 256,
                                "cause": "RX_EN"})
        block = 0
        while True:
            end = block_end(start, block_n)
            decision = end + 20
            if abs(decision - stop_time) < 64:
                result.hazards.append("block decision at %d near %s at %d" % (decision, stop_kind, stop_time))
            if decision >= stop_time:
                if stop_kind == "fall":
                    result.receive.append((stop_time, status_word(EVENT_ABORT, 0)))
                break
            # no block beyond the zero words that follow the case
            if end + SYMBOL_WORDS * 8 >= horizon:
                break

            sums = accumulate_block(correlation, start, block_n, config["ACC_SHIFT"])
            peak = pass_one(sums, start, block_n)
            if not is_detected(peak[0], peak[3], config["DET_FACTOR"]):
                start = next_block_start(end)
                block += 1
                continue

            packet_words, taps, finish, figures = receive_packet(
                clean, sums, start, end, peak, config, buffer, fingers)
            figures["block"] = block
            figures["search_start"] = search_start
            figures["S0"] = result.searches[-1]["S0"]
            pass_two_end = figures["pass_two"][1]
            if pass_two_end + 64 > stop_time:
                result.hazards.append("pass 2 ending at %d meets %s at %d" % (pass_two_end, stop_kind, stop_time))
            result.tap_history.append((figures["pass_two"][0], taps))
            buffer ^= 1
            if finish >= stop_time:
                figures["cut"] = stop_kind
                result.packets.append(figures)
                if stop_kind == "fall":
                    result.hazards.append("RX_EN cleared during a reception at %d" % stop_time)
                break
            figures["cut"] = None
            result.packets.append(figures)
            result.receive.extend(packet_words)
            search_start = finish
            start = first_block_start(search_start)
            result.searches.append({"T": search_start, "S0": start, "margin": (search_start + 128) % 256,
                                    "cause": "restart"})
            block = 0
        if stop_kind is None:
            break

    for begin, taps in result.tap_history:
        for address, word in taps.items():
            result.tap_memory[address] = word

    for time, kind, address, value in reads:
        if kind == "read":
            result.registers.append(register_word(address, value))
            continue
        memory = [None] * TAP_WORDS
        for begin, taps in result.tap_history:
            if begin - 64 <= time <= begin:
                result.hazards.append("EST_READ at %d just before pass 2 at %d" % (time, begin))
            if begin <= time:
                for tap_address, word in taps.items():
                    memory[tap_address] = word
        if (address & 0x7F) >= LAG_GROUPS:
            word = 0
        else:
            word = memory[address]
            if word is None:
                result.hazards.append("EST_READ of address %d, never written" % address)
                word = 0
            elif word != result.tap_memory[address]:
                result.hazards.append("EST_READ of address %d differs from the final estimate" % address)
        result.estimate_reads.append((time, address, estimate_words(address, word)))

    result.clean = clean
    result.horizon = horizon
    return result
