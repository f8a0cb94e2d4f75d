import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rxbb_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
FINGERS = 6
DEFAULT_CODE = 0x4D21 | (0x5D8F << 15)
HEADER = 0x8000
MASK_64 = (1 << 64) - 1


# deterministic integer noise

def hash_stream(seed, count):
    index = np.arange(1, count + 1, dtype=np.uint64)
    with np.errstate(over="ignore"):
        value = np.uint64(seed) * np.uint64(0x632BE59BD9B4E019) + index * np.uint64(0x9E3779B97F4A7C15)
        value = (value ^ (value >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
        value = (value ^ (value >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
        value = value ^ (value >> np.uint64(31))
    return value


def uniform(seed, count, amplitude):
    span = np.uint64(2 * amplitude + 1)
    return (hash_stream(seed, count) % span).astype(np.int64) - amplitude


def random_bits(seed, count):
    return [int(bit) for bit in (hash_stream(seed, count) >> np.uint64(40)) & np.uint64(1)]


# case builder

class Case:
    def __init__(self, name, words, rate):
        self.name = name
        self.rate = rate
        self.signal = np.zeros((4 * words, 2), dtype=np.int64)
        self.offset = np.zeros((4 * words, 2), dtype=np.int64)
        self.program = []
        self.packets = []
        self.parameters = {}
        self.covers = ""
        self.testbench = []
        self.own_readme = False
        self.last_data_word = 0

    # signal

    def packet(self, start, preamble, bits, paths, pulse=(2, 4, 2), scale=4, sfd=0x35, code=DEFAULT_CODE):
        signs = model.code_signs(code)
        symbols = [1] * preamble + [1 if (sfd >> (7 - i)) & 1 else -1 for i in range(8)]
        symbols += [1 if bit else -1 for bit in bits]
        chips = np.array([symbol * sign for symbol in symbols for sign in signs], dtype=np.int64)
        positions = start + 16 * np.arange(len(chips), dtype=np.int64)
        total = np.zeros_like(self.signal)
        for delay, gain_i, gain_q in paths:
            for tap, weight in enumerate(pulse):
                where = positions + delay + tap
                np.add.at(total[:, 0], where, chips * gain_i * weight)
                np.add.at(total[:, 1], where, chips * gain_q * weight)
        self.signal += total // scale
        last = int(positions[-1]) + max(delay for delay, _, _ in paths) + len(pulse)
        self.last_data_word = max(self.last_data_word, last // 4 + 1)
        self.packets.append({"start": start, "preamble": preamble, "bits": list(bits),
                             "first_word": start // 4, "end_word": last // 4})

    def noise(self, seed, amplitude, begin_word, end_word):
        count = 4 * (end_word - begin_word)
        for component in range(2):
            total = np.zeros(count, dtype=np.int64)
            for part in range(4):
                total += uniform(seed * 8 + component * 4 + part, count, amplitude)
            self.signal[4 * begin_word:4 * end_word, component] += total
        self.last_data_word = max(self.last_data_word, end_word)

    def dc(self, level_i, level_q):
        self.offset[:, 0] += level_i
        self.offset[:, 1] += level_q

    def adc_words(self, length=None):
        length = length or self.last_data_word
        samples = np.clip(self.signal + self.offset, -128, 127)[:4 * length]
        raw = (samples & 0xFF).astype(np.uint64).reshape(length, 4, 2)
        words = np.zeros(length, dtype=np.uint64)
        for phase in range(4):
            words |= raw[:, phase, 0] << np.uint64(16 * phase)
            words |= raw[:, phase, 1] << np.uint64(16 * phase + 8)
        return [int(word) for word in words]

    # commands

    def word(self, time, value):
        self.program.append(("cmd", time, value))

    def write(self, time, name, value):
        address = model.ADDRESS[name] if isinstance(name, str) else name
        self.word(time, HEADER | (model.OP_WRITE << 12) | address)
        self.word(time, value & 0x7FFF)

    def read(self, time, name):
        address = model.ADDRESS[name] if isinstance(name, str) else name
        self.word(time, HEADER | (model.OP_READ << 12) | address)

    def est_read(self, time, address):
        self.word(time, HEADER | (model.OP_EST_READ << 12) | address)

    def sys_reset(self, time):
        self.program.append(("sys_reset", time))

    def configure(self, time, settings):
        for name, value in settings.items():
            self.write(time, name, value)
            self.parameters[name] = value


def enable_word(rate, enable=1):
    return (enable & 1) | ((1 if rate == "narrow" else 0) << 1) | 0x4


def start_after(lag, delay, word):
    limit = 4 * word - delay
    return limit - ((limit + delay - lag) % model.LAGS)


# RX_EN is set where (W + 128) mod 256 = 4, so that a search start up to 252 words late keeps S0
def enable_time(after):
    return after + (4 - (after + 128)) % 256


# cases

def workload():
    case = Case("workload", 18300, "full")
    case.covers = ("Sustained full-rate reception: two-path channel with noise and a DC offset, 120 data symbols "
                   "with a run of 24 negative symbols that would detect if pass 1 ran in the payload.")
    case.configure(0, {"BLOCK_N": 8, "PAYLOAD_LEN": 120})
    enable = enable_time(100)
    case.write(enable, "CTRL", enable_word("full"))
    start0 = model.first_block_start(enable)
    bits = random_bits(11, 120)
    bits[48:72] = [0] * 24
    case.run_symbol = 48
    start = start_after(300, 0, start0 - 120 - 24)
    end0 = model.block_end(start0, 8)
    preamble = (end0 + 2 * 124 - start // 4) // 124 + 1
    case.packet(start, preamble, bits, [(0, 48, 18), (44, -22, 26)])
    case.noise(1, 6, 0, case.last_data_word + 200)
    case.dc(6, -4)
    case.testbench.append("The testbench prints FIGURE symbol_cycles from this run.")
    return case


def narrow():
    case = Case("narrow", 5200, "narrow")
    case.covers = ("Narrow rate on clk_fs2 with the first path across the lag wrap: peak at lag 9, first path "
                   "20 samples earlier at lag 485, window start at group 120.")
    case.configure(0, {"BLOCK_N": 4, "WIN_BACK": 6, "PAYLOAD_LEN": 16})
    enable = enable_time(100)
    case.write(enable, "CTRL", enable_word("narrow"))
    start0 = model.first_block_start(enable)
    start = start_after(484, 0, start0 - 120 - 40)
    end0 = model.block_end(start0, 4)
    preamble = (end0 + 2 * 124 - start // 4) // 124 + 1
    case.packet(start, preamble, random_bits(21, 16), [(0, 30, -24), (20, 44, 30)])
    case.noise(2, 5, 0, case.last_data_word + 200)
    case.testbench.append("Before the case the testbench writes CTRL = 0x6 (RATE 1, RX_EN 0, DC_EN 1), waits for "
                          "the switch and applies rst_smp_n alone, so that word index 0 is the third rising edge of clk_fs2 "
                          "after its release. Every CTRL write of the case keeps RATE at 1.")
    return case


def commands():
    case = Case("commands", 64, "full")
    case.covers = ("Register writes and reads, write clipping, read-only and unused addresses, a stray data word, "
                   "a header while a WRITE waits, reserved opcodes and EST_READ of the unused groups. "
                   "The receiver stays idle and expected.hex holds only its end line.")
    for name in ("ID", "CTRL", "FINGERS", "BLOCK_N", "WIN_BACK", "PAYLOAD_LEN", "SCRATCH"):
        case.read(0, name)
    for value in (0, 1, 65, 127, 2, 64, 37):
        case.write(0, "BLOCK_N", value)
        case.read(0, "BLOCK_N")
    for value in (127, 124, 123, 0):
        case.write(0, "WIN_BACK", value)
        case.read(0, "WIN_BACK")
    for value in (0, 4095, 1):
        case.write(0, "PAYLOAD_LEN", value)
        case.read(0, "PAYLOAD_LEN")
    case.write(0, "CTRL", 0x7FFC)
    case.read(0, "CTRL")
    case.write(0, "CTRL", 0x0)
    case.read(0, "CTRL")
    case.write(0, "CTRL", 0x4)
    for name, value in (("CODE_LO", 0x7FFF), ("CODE_MID", 0x2AAA), ("CODE_HI", 0x7FFF), ("ACC_SHIFT", 0x7FFF),
                        ("DET_FACTOR", 0x7FFF), ("FP_FACTOR", 0x1234), ("SOFT_SHIFT", 0x7FFF),
                        ("SFD_PATTERN", 0x7FFF), ("SFD_TIMEOUT", 0x7FFF), ("SCRATCH", 0x7FFF)):
        case.write(0, name, value)
        case.read(0, name)

    # read-only and unused addresses
    case.write(0, "ID", 0x1234)
    case.write(0, "FINGERS", 0x7)
    case.write(0, 0x10, 0x1234)
    case.write(0, 0x8F, 0x1234)
    case.write(0, 0xFF, 0x1234)
    for address in (0x00, 0x0E, 0x10, 0x8F, 0xFF):
        case.read(0, address)

    # stray data and a header while a WRITE waits
    case.write(0, "SCRATCH", 0x1111)
    case.word(0, 0x2222)
    case.read(0, "SCRATCH")
    case.word(0, HEADER | (model.OP_WRITE << 12) | model.ADDRESS["SCRATCH"])
    case.read(0, "SCRATCH")
    case.word(0, 0x3333)
    case.read(0, "SCRATCH")
    case.word(0, HEADER | (model.OP_WRITE << 12) | model.ADDRESS["SCRATCH"])
    case.write(0, "BLOCK_N", 5)
    case.read(0, "SCRATCH")
    case.read(0, "BLOCK_N")

    # reserved opcodes, each followed by a data word that no WRITE waits for
    for opcode in (0, 4, 5, 6, 7):
        case.word(0, HEADER | (opcode << 12) | model.ADDRESS["SCRATCH"])
        case.word(0, 0x4000 | opcode)
    case.read(0, "SCRATCH")

    case.est_read(0, 124)
    case.est_read(0, 255)
    for address in range(16):
        case.read(0, address)
    return case


def estimate():
    case = Case("estimate", 3600, "full")
    case.covers = ("BLOCK_N 2 with the peak in the last lag group of the window (WIN_BACK 123) and the first path "
                   "two groups before it, an EST_READ during pass 2 and a read-back of the whole estimate.")
    case.configure(0, {"BLOCK_N": 2, "WIN_BACK": 123, "PAYLOAD_LEN": 8})
    enable = enable_time(100)
    case.write(enable, "CTRL", enable_word("full"))
    start0 = model.first_block_start(enable)
    start = start_after(193, 0, start0 - 120 - 40)
    end0 = model.block_end(start0, 2)
    preamble = (end0 + 2 * 124 - start // 4) // 124 + 1
    case.packet(start, preamble, random_bits(31, 8), [(0, -26, 30), (8, 50, 22)])
    case.noise(3, 4, 0, case.last_data_word + 200)
    pass_two = model.next_block_start(end0)
    case.est_read(pass_two + 40, 100)
    first = model.simulate(case.adc_words(), case.program, FINGERS)
    finish = first.packets[0]["end"] + 100
    for address in range(128):
        case.est_read(finish, address)
    case.testbench.append(
        "EST_READ of address 100 is offered at word %d, during pass 2, and returns the new estimate because "
        "pass 2 writes the tap memory in every cycle of its slot. The read-back of addresses 0 to 127 follows "
        "the END word. Every estimate word is compared with estimate.hex, and addresses 124 to 127 "
        "return zeros." % (pass_two + 40))
    return case


def saturate():
    case = Case("saturate", 4600, "full")
    case.covers = ("A full-scale two-path signal that saturates the accumulator at BLOCK_N 10, so the two peaks "
                   "tie at the largest energy, the estimate holds +-127 and never -128, and the soft values "
                   "saturate at SOFT_SHIFT 4.")
    case.configure(0, {"BLOCK_N": 10, "ACC_SHIFT": 0, "SOFT_SHIFT": 4, "PAYLOAD_LEN": 8})
    enable = enable_time(100)
    case.write(enable, "CTRL", enable_word("full"))
    start0 = model.first_block_start(enable)
    start = start_after(77, 0, start0 - 120 - 40)
    end0 = model.block_end(start0, 10)
    preamble = (end0 + 2 * 124 - start // 4) // 124 + 1
    case.packet(start, preamble, random_bits(41, 8), [(0, 127, -127), (24, 112, -112)])
    case.noise(4, 1, 0, case.last_data_word + 200)
    return case


def backpressure():
    case = Case("backpressure", 8600, "full")
    case.covers = ("rx_ready held low through part of a 48-symbol payload, so the receive FIFO fills, soft "
                   "symbols are dropped and the END word counts them.")
    case.configure(0, {"BLOCK_N": 4, "PAYLOAD_LEN": 48})
    enable = enable_time(100)
    case.write(enable, "CTRL", enable_word("full"))
    start0 = model.first_block_start(enable)
    start = start_after(150, 0, start0 - 120 - 40)
    end0 = model.block_end(start0, 4)
    preamble = (end0 + 2 * 124 - start // 4) // 124 + 1
    case.packet(start, preamble, random_bits(51, 48), [(0, 40, 30), (32, 25, -20)])
    case.noise(5, 5, 0, case.last_data_word + 200)
    return case


def reset_smp():
    case = Case("reset_smp", 3300, "full")
    case.covers = ("rst_smp_n alone in mid-traffic with a register word offered under rx_ready low and an "
                   "EST_READ outstanding, an access in the first cycle after the reset, then a packet.")
    case.configure(0, {"BLOCK_N": 2, "PAYLOAD_LEN": 8})
    case.read(0, "BLOCK_N")
    enable = enable_time(100)
    case.write(enable, "CTRL", enable_word("full"))
    start0 = model.first_block_start(enable)
    start = start_after(401, 0, start0 - 120 - 40)
    end0 = model.block_end(start0, 2)
    preamble = (end0 + 2 * 124 - start // 4) // 124 + 1
    case.packet(start, preamble, random_bits(61, 8), [(0, 36, -30), (12, 20, 16)])
    case.noise(6, 4, 0, case.last_data_word + 200)
    case.dc(-7, 5)
    case.testbench.append(
        "Before the case, with zero ADC words and RX_EN at 0, the testbench holds rx_ready low, sends READ ID "
        "(its register word stays offered), sends EST_READ 124 (address 124 returns zeros without the tap "
        "memory) and asserts rst_smp_n alone for 210 ns while that read is in flight. The register word "
        "0x50005231 must still be offered after the reset, and no estimate word may arrive. The testbench "
        "then offers READ SCRATCH so that it is taken at the first clk_sys edge with cmd_ready high again. Word "
        "index 0 of the case, line 0 of adc.hex, is the third rising edge of clk_fs after rst_smp_n rises. "
        "The register words of this traffic are not in registers.hex.")
    return case


def reset_sys():
    case = Case("reset_sys", 7000, "full")
    case.covers = ("rst_sys_n alone in the middle of a reception (nothing of it reaches the MAC) and between "
                   "a WRITE header and its data word, an access in the first cycle after it, then a packet.")
    case.configure(0, {"BLOCK_N": 4, "PAYLOAD_LEN": 8})
    enable = enable_time(100)
    case.write(enable, "CTRL", enable_word("full"))
    start0 = model.first_block_start(enable)
    start = start_after(222, 0, start0 - 120 - 40)
    end0 = model.block_end(start0, 4)
    preamble = (end0 + 2 * 124 - start // 4) // 124 + 1
    case.packet(start, preamble, random_bits(71, 8), [(0, 40, 24), (28, -18, 22)])
    reset = end0 + 33 + 124 + 300
    case.write(reset - 240, "SCRATCH", 0x0123)
    case.word(reset - 200, HEADER | (model.OP_WRITE << 12) | model.ADDRESS["SCRATCH"])
    case.sys_reset(reset)
    case.word(reset + 8, 0x0456)
    case.read(reset + 8, "SCRATCH")
    case.read(reset + 8, "BLOCK_N")
    case.read(reset + 8, "CTRL")
    case.configure(reset + 8, {"BLOCK_N": 4, "PAYLOAD_LEN": 8})
    enable = enable_time(max(reset + 200, case.packets[-1]["end_word"] + 100))
    case.write(enable, "CTRL", enable_word("full"))
    start1 = model.first_block_start(enable)
    start = start_after(60, 0, start1 - 120 - 40)
    end1 = model.block_end(start1, 4)
    preamble = (end1 + 2 * 124 - start // 4) // 124 + 1
    case.packet(start, preamble, random_bits(72, 8), [(0, -30, 34), (16, 20, 20)])
    case.noise(7, 4, 0, case.last_data_word + 200)
    case.testbench.append(
        "The testbench holds rx_ready low from word %d until rst_sys_n has been released, asserts rst_sys_n "
        "alone when word %d is captured and holds it for 210 ns. The WRITE header of SCRATCH is taken before the "
        "reset and its data word 0x0456 is offered from word %d, so that it is taken at the first clk_sys edge "
        "with cmd_ready high after the reset, and must be discarded." % (start0, reset, reset + 8))
    return case


def reset_min():
    case = Case("reset_min", 64, "full")
    case.covers = ("Resets at the minimum length of 210 ns, each alone and both together, swept over every cycle "
                   "of a FIFO word, a register copy and an estimate read. No packet is received.")
    case.testbench.append(
        "The sweep, its traffic and its checks of cmd_ready, rx_valid and a register read are the "
        "testbench's own. commands.hex holds only its end line, and the ADC words are zero.")
    return case


def back_to_back():
    case = Case("back_to_back", 16000, "full, then narrow")
    case.covers = ("Two packets at different lags with the receiver searching between them, then RX_EN cleared "
                   "(ABORT), RATE set to narrow, RX_EN set again and a third packet right after the switch.")
    case.configure(0, {"BLOCK_N": 2, "PAYLOAD_LEN": 8})
    enable = enable_time(100)
    case.write(enable, "CTRL", enable_word("full"))
    start0 = model.first_block_start(enable)
    start = start_after(41, 0, start0 - 120 - 40)
    end0 = model.block_end(start0, 2)
    preamble = (end0 + 2 * 124 - start // 4) // 124 + 1
    case.packet(start, preamble, random_bits(81, 8), [(0, 44, 20), (36, -20, 24)])
    first_end = case.packets[-1]["end_word"]
    case.noise(8, 4, 0, first_end + 300)

    start = start_after(333, 0, first_end + 900)
    case.packet(start, 9, random_bits(82, 8), [(0, -50, 76), (12, 56, 20)])
    second_begin = case.packets[-1]["first_word"]
    second_end = case.packets[-1]["end_word"]
    case.noise(9, 4, second_begin - 300, second_end + 300)

    # clear RX_EN halfway between two block decisions of the search that follows the second packet
    searching = model.simulate(case.adc_words(), case.program, FINGERS).searches[-1]["S0"]
    period = 124 * 2 + model.GAP
    decision = model.block_end(searching, 2) + 20
    while decision < second_end + 400:
        decision += period
    clear = decision + period // 2
    case.write(clear, "CTRL", enable_word("full", 0))
    case.write(clear + 100, "CTRL", enable_word("narrow", 0))
    enable = clear + 700
    enable += (100 - (enable + 128)) % 256
    case.write(enable, "CTRL", enable_word("narrow"))
    start2 = model.first_block_start(enable)
    end2 = model.block_end(start2, 2)
    # place R0 100 words into its range so that a shift of the word index cannot move it
    window = (end2 - 143) % model.LAG_GROUPS
    peak_group = (window + 16) % model.LAG_GROUPS
    lag = 4 * peak_group + 1
    start = start_after(lag, 0, start2 - 120 - 70)
    preamble = (end2 + 3 * 124 - start // 4) // 124 + 1
    case.packet(start, preamble, random_bits(83, 8), [(0, 52, -20), (28, 24, 30)],
                pulse=(2, -1, -1), scale=2)
    case.switch = (clear + 100, enable, start // 4)
    case.testbench.append(
        "The CTRL write at word %d clears RX_EN while the receiver searches, which sends ABORT, and the CTRL "
        "write at word %d sets RATE with RX_EN at 0. From then on the ADC words are zero until line %d, "
        "so the words lost or repeated while the sample clock switches do not matter, and the testbench drives "
        "the remaining lines on clk_fs2. Because the word index after the switch is not known to the testbench, "
        "the third packet (from the third DETECT on) is compared with these fields masked: DETECT bits 23:0, "
        "ESTIMATE bits 22:16 and both timestamp words. Its signal has no noise, and its pulses sum to zero in "
        "every word, so that the DC removal passes it unchanged. Every other field "
        "is the same whether the block's word index runs up to 24 words behind the testbench's count or up to 8 "
        "ahead of it." % (clear, clear + 100, start // 4))
    case.index_shift_from = clear + 200
    return case


def stop_last_symbol():
    case = Case("stop_last_symbol", 4200, "full")
    case.covers = ("RX_EN cleared 60 words into the last symbol of a block of a search over strong noise (ABORT), "
                   "then DET_FACTOR 100, RX_EN set again and a clean packet whose first block must detect on a noise "
                   "sum of its own energies.")
    case.own_readme = True
    case.configure(0, {"BLOCK_N": 2, "DET_FACTOR": 255, "PAYLOAD_LEN": 8})
    enable = enable_time(100)
    case.write(enable, "CTRL", enable_word("full"))
    start0 = model.first_block_start(enable)
    start1 = model.next_block_start(model.block_end(start0, 2))
    stop = start1 + 124 + 60
    case.write(stop, "CTRL", enable_word("full", 0))
    factor = 100
    case.write(stop + 100, "DET_FACTOR", factor)
    again = enable_time(stop + 150)
    case.write(again, "CTRL", enable_word("full"))
    case.noise(10, 35, 0, again)

    start2 = model.first_block_start(again)
    start = start_after(136, 0, start2 - 120 - 40)
    end2 = model.block_end(start2, 2)
    preamble = (end2 + 2 * 124 - start // 4) // 124 + 1
    case.packet(start, preamble, random_bits(91, 8), [(0, 30, 0)])
    case.stop = (start1, stop, start2, factor)
    case.testbench.append(
        "The search that starts at word %d has its blocks at S = %d and %d. The CTRL write at word %d clears RX_EN "
        "60 words into the last symbol of the second block, so that block is never closed and the search sends "
        "ABORT. Every energy of that symbol comes from noise of about 41 LSB rms in each component, and only the "
        "energies of its own last symbol may enter the noise sum of a block. The packet is clean and its preamble "
        "starts before the first block of the next search (S = %d), which must detect. Added to the stopped "
        "block's energies, its noise sum would leave it undetected at DET_FACTOR %d."
        % (enable, start0, start1, stop, start2, factor))
    return case


CASE_BUILDERS = [workload, narrow, commands, estimate, saturate, backpressure, reset_smp, reset_sys, reset_min,
                 back_to_back, stop_last_symbol]


# checks

def receive_words(result):
    return [word for _, word in result.receive]


# the case as the block sees it when it loses `shift` words at the rate switch
def shifted(case, words, shift):
    cut = case.index_shift_from
    if shift >= 0:
        if any(words[cut:cut + shift]):
            raise AssertionError("%s: words lost at the switch are not zero" % case.name)
        moved = words[:cut] + words[cut + shift:]
    else:
        moved = words[:cut] + [0] * -shift + words[cut:]
    program = []
    for item in case.program:
        if item[1] >= cut:
            item = (item[0], item[1] - shift) + tuple(item[2:])
        program.append(item)
    return moved, program


def masked(words, from_detect):
    result = []
    detects = 0
    for word in words:
        tag = word >> 28
        event = (word >> 24) & 0xF
        if tag == model.TAG_STATUS and event == model.EVENT_DETECT:
            detects += 1
        if detects >= from_detect:
            if tag == model.TAG_STATUS and event == model.EVENT_DETECT:
                word &= 0xFF000000
            elif tag == model.TAG_STATUS and event == model.EVENT_ESTIMATE:
                word &= ~(0x7F << 16)
            elif tag in (model.TAG_TIME_LOW, model.TAG_TIME_HIGH):
                word &= 0xF0000000
        result.append(word)
    return result


def check_payload(case, result):
    if len(result.packets) != len(case.packets):
        raise AssertionError("%s: %d packets sent, %d received" % (case.name, len(case.packets), len(result.packets)))
    for sent, received in zip(case.packets, result.packets):
        if received["s_sfd"] is None:
            raise AssertionError("%s: no SFD found" % case.name)
        data = received["soft"][received["s_sfd"] + 1:]
        if [1 if value >= 0 else 0 for value in data] != sent["bits"]:
            raise AssertionError("%s: the soft symbols do not give the bits sent" % case.name)


def check_unused_detection(case, words, result):
    packet = case.packets[0]
    config = {"BLOCK_N": 8, "ACC_SHIFT": 0}
    first_symbol = packet["preamble"] + 8 + case.run_symbol
    run_start = packet["start"] // 4 + 124 * first_symbol + 120 + 124
    correlation = model.correlate(result.clean, DEFAULT_CODE)
    sums = model.accumulate_block(correlation, run_start, config["BLOCK_N"], config["ACC_SHIFT"])
    peak = model.pass_one(sums, run_start, config["BLOCK_N"])
    if not model.is_detected(peak[0], peak[3], 32):
        raise AssertionError("%s: the payload block at %d would not detect" % (case.name, run_start))
    return run_start


def check_saturation(case, result):
    values = []
    for word in result.tap_memory:
        for lane in range(8):
            if word is not None:
                byte = (word >> (8 * lane)) & 0xFF
                values.append(byte - 256 if byte >= 128 else byte)
    if -128 in values or 127 not in values or -127 not in values:
        raise AssertionError("%s: the estimate does not show clipped values" % case.name)


def check_stopped_search(case, result):
    start1, stop, start2, factor = case.stop
    if [packet["S_k"] for packet in result.packets] != [start2]:
        raise AssertionError("%s: the only packet is not the one of the block at %d" % (case.name, start2))
    if receive_words(result)[0] != model.status_word(model.EVENT_ABORT, 0):
        raise AssertionError("%s: the stopped search does not send ABORT first" % case.name)
    correlation = model.correlate(result.clean, DEFAULT_CODE)
    sums = model.accumulate_block(correlation, start1, 2, 0)
    last_symbol = start1 + model.SYMBOL_WORDS
    left = sum(model.energy_of(sums[model.lag_group(word), phase])
               for word in range(last_symbol, stop) for phase in range(4))
    packet = result.packets[0]
    if model.is_detected(packet["E_max"], packet["P"] + left, factor):
        raise AssertionError("%s: the block at %d detects with the stopped block's energies" % (case.name, start2))
    return packet["E_max"], packet["P"], left


def check(case, words, result):
    if case.packets:
        check_payload(case, result)
    if case.name == "workload":
        block = check_unused_detection(case, words, result)
        case.testbench.append("A block of 8 symbols from word %d lies inside the run of negative symbols and "
                              "would detect if pass 1 ran during the payload." % block)
    if case.name == "saturate":
        check_saturation(case, result)
    if case.name == "stop_last_symbol":
        peak, noise, left = check_stopped_search(case, result)
        case.testbench.append("The packet's block has E_max = %d and P = %d. The energies of the stopped symbol "
                              "up to the CTRL write alone come to %d." % (peak, noise, left))
    if result.hazards:
        raise AssertionError("%s: %s" % (case.name, "; ".join(result.hazards)))
    for search in result.searches:
        if search["cause"] == "RX_EN" and not 1 <= search["margin"] <= 214:
            raise AssertionError("%s: S0 of the search from %d depends on its latency" % (case.name, search["T"]))
    late = model.simulate(words, case.program, FINGERS, latency=42)
    if receive_words(late) != receive_words(result) or late.tap_memory != result.tap_memory:
        raise AssertionError("%s: a late RX_EN changes the result" % case.name)
    for packet in result.packets:
        if packet["last_symbol_read"] >= len(words) + 1024:
            raise AssertionError("%s: the RAKE reads past the case" % case.name)
    if hasattr(case, "index_shift_from"):
        if any(words[case.switch[0]:case.switch[2]]):
            raise AssertionError("%s: the words around the rate switch are not zero" % case.name)
        reference = masked(receive_words(result), 3)
        for shift in list(range(-8, 0)) + list(range(1, 25)):
            moved, program = shifted(case, words, shift)
            other = model.simulate(moved, program, FINGERS)
            if masked(receive_words(other), 3) != reference or other.tap_memory != result.tap_memory:
                raise AssertionError("%s: an index shift of %d at the switch changes the result" % (case.name, shift))


# files

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_case(case, words, result):
    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "adc.hex"), ["%016x" % word for word in words])
    commands = ["%016x" % (((time << 16) | value) & MASK_64)
                for kind, time, *rest in case.program if kind == "cmd" for value in rest]
    write_lines(os.path.join(folder, "commands.hex"), commands + ["f" * 16])
    write_lines(os.path.join(folder, "expected.hex"), ["%08x" % word for word in receive_words(result)] + ["0" * 8])
    write_lines(os.path.join(folder, "estimate.hex"), ["%016x" % (word or 0) for word in result.tap_memory])
    write_lines(os.path.join(folder, "registers.hex"), ["%08x" % word for word in result.registers] + ["0" * 8])


def figures_text(packet):
    first_u, first_lane = packet["first_path"]
    return ("S0 %d, E_k %d, L %d, w %d, first path u %d p %d (offset %d), fingers %s, s_sfd %s, timestamp %s"
            % (packet["S0"], packet["E_k"], packet["L"], packet["w"], first_u, first_lane,
               packet["first_path_offset"], " ".join(str(offset) for offset in packet["fingers"]),
               packet["s_sfd"], packet["timestamp"]))


def symbol_word_time(packet, number):
    return packet["E_k"] + 200 + 124 * (packet["s_sfd"] + 1 + number + 2)


CASE_HEADER = [
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Case",
    "     - Rate",
    "     - Settings",
    "     - Covers",
]


def case_row(case):
    settings = ", ".join("%s %s" % (name, value) for name, value in case.parameters.items()
                         if isinstance(value, int)) or "reset values"
    return ["   * - ``%s``" % case.name, "     - %s" % case.rate, "     - %s" % settings, "     - %s" % case.covers]


def case_section(case, words, result):
    lines = ["``adc.hex`` holds %d words, ``commands.hex`` %d command words and ``expected.hex`` %d "
             "receive words." % (len(words), sum(1 for item in case.program if item[0] == "cmd"),
                                 len(result.receive))]
    lines.append("")
    for text in case.testbench:
        lines += [text, ""]
    if case.name == "backpressure":
        packet = result.packets[0]
        low = symbol_word_time(packet, 4)
        high = symbol_word_time(packet, 36)
        lines += ["The testbench holds rx_ready low from word %d to word %d, which covers soft symbols 4 "
                  "to 35, and takes every word at once otherwise. The words it receives must be the "
                  "expected words in order with some missing, and the ``END`` count must equal the "
                  "number missing." % (low, high), ""]
    if result.packets:
        lines += [".. list-table::", "   :header-rows: 1", "",
                  "   * - Packet", "     - S0", "     - E_k", "     - L", "     - w",
                  "     - First path (u, p)", "     - Fingers", "     - s_sfd", "     - Timestamp",
                  "     - End", "     - Sent"]
        for number, packet in enumerate(result.packets):
            first_u, first_lane = packet["first_path"]
            lines += ["   * - %d" % (number + 1), "     - %d" % packet["S0"], "     - %d" % packet["E_k"],
                      "     - %d" % packet["L"], "     - %d" % packet["w"],
                      "     - %d, %d" % (first_u, first_lane),
                      "     - %s" % ", ".join(str(offset) for offset in packet["fingers"]),
                      "     - %s" % ("timeout" if packet["s_sfd"] is None else packet["s_sfd"]),
                      "     - %s" % ("" if packet["timestamp"] is None else packet["timestamp"]),
                      "     - %d" % packet["end"],
                      "     - %s" % ("no, cut by the reset" if packet["cut"] else "yes")]
        lines.append("")
    return lines


def readme(cases):
    lines = [
        "Test cases",
        "==========",
        "",
        "Every folder here is written by ``model/gen_cases.py`` from the reference model ``model/rxbb_model.py``,",
        "and ``python3 model/gen_cases.py`` writes the same files again, byte for byte. The files of a case are",
        "read by the testbench run ``+test=<name>``.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Contents",
        "   * - ``adc.hex``",
        "     - one 64-bit ADC word a line, line ``i`` being word index ``i``, zero words after the last line",
        "   * - ``commands.hex``",
        "     - word index ``W`` in bits 63:16 and a command word in bits 15:0, offered in order and not before",
        "       word ``W`` is captured, ending with an all-ones line",
        "   * - ``expected.hex``",
        "     - receive words with tags 1 to 4 in order, ending with ``00000000``",
        "   * - ``estimate.hex``",
        "     - the tap memory after the last estimate, 256 words, 0 where never written",
        "   * - ``registers.hex``",
        "     - the register words (tag 5) that the ``READ`` commands return, in order, ending with ``00000000``",
        "",
        "The ``END`` word of every packet counts no dropped words. A testbench that lets words drop compares",
        "its bits 7:0 with the number of expected words it did not receive. Estimate words (tag 6) are",
        "compared with ``estimate.hex``, at the address that each word carries.",
        "",
        "Every ``RX_EN`` is set at a word ``W`` with ``(W + 128) mod 256`` between 4 and 100, so that the search",
        "start can follow ``W`` by up to 42 words without moving ``S0``. The generator checks this by running",
        "the model again with a search start 42 words late. All cases use ``RAKE_FINGERS`` = %d." % FINGERS,
        "",
        "Cases",
        "-----",
        "",
    ]
    lines += CASE_HEADER
    for case, words, result in cases:
        lines += case_row(case)
    lines.append("")

    for case, words, result in cases:
        lines += [case.name, "~" * len(case.name), ""]
        lines += case_section(case, words, result)
    return lines


# a case with a README of its own, beside its files
def case_readme(case, words, result):
    lines = [case.name, "=" * len(case.name), "",
             "The files of this case are written by ``model/gen_cases.py`` in the formats and under the rules of",
             "the test cases' README in the folder above, and are read by the testbench run ``+test=%s``." % case.name,
             ""]
    lines += CASE_HEADER + case_row(case) + [""]
    lines += case_section(case, words, result)
    return lines


def main():
    built = []
    for builder in CASE_BUILDERS:
        case = builder()
        words = case.adc_words() if case.last_data_word else [0] * 64
        result = model.simulate(words, case.program, FINGERS)
        check(case, words, result)
        write_case(case, words, result)
        if case.own_readme:
            write_lines(os.path.join(CASES, case.name, "README.rst"), case_readme(case, words, result))
        else:
            built.append((case, words, result))
        print("%s: %d words, %d commands, %d receive words, %d register words"
              % (case.name, len(words), sum(1 for item in case.program if item[0] == "cmd"),
                 len(result.receive), len(result.registers)))
        for packet in result.packets:
            print("  " + figures_text(packet) + ("  (cut)" if packet["cut"] else ""))
        for search in result.searches:
            print("  search from %d (%s): S0 %d, (T + 128) mod 256 = %d"
                  % (search["T"], search["cause"], search["S0"], search["margin"]))
    write_lines(os.path.join(CASES, "README.rst"), readme(built))


if __name__ == "__main__":
    main()
