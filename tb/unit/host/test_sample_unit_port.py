"""The unit port of sample_regs behind the request handshake, against a stand-in unit."""

import copy

import pytest

from file_harness import simulate, verilate
from lawu import formats

SOURCES = ["rtl/host/host_pkg.sv", "rtl/common/sync2.sv", "rtl/common/req_ack.sv",
           "rtl/host/sample_regs.sv", "sim/ecp5/fd1p3dx.sv", "tb/unit/host/tb_sample_unit_port.sv"]
TIMEOUT = 64
MISS_LATENCY = 2
# A unit's read data are registered in the block, so a read is answered a cycle after ready
READ_STAGE = 1
NEVER = 0
P_INIT = formats.REGISTERS["P_INIT"]["addr"]
B_INIT = formats.REGISTERS["B_INIT"]["addr"]
P_INIT_RESET = formats.REGISTERS["P_INIT"]["reset"][0]
B_INIT_RESET = formats.REGISTERS["B_INIT"]["reset"][0]

# Output columns
SRC_READY, SRC_DONE, SRC_RESPONSE, VALID, ANSWER, RESPONSE = range(6)
STROBE, WRITE, ADDRESS, WDATA, READY, INITS = range(6, 12)
UNMAPPED = 1 << 32


def forwarded(address):
    return 0x1200 <= address <= 0x12FF


# Address ranges of the units in the register map, which the stand-in claims
UNIT_RANGES = ((0x1200, 0x1207), (0x1210, 0x121D), (0x1220, 0x122E), (0x1230, 0x123C),
               (0x1240, 0x124D))


def claimed(address):
    """Addresses of the stand-in unit."""
    return any(first <= address <= last for first, last in UNIT_RANGES)


@pytest.fixture(scope="module")
def binary():
    return verilate("tb_sample_unit_port", SOURCES)


class Stimulus:
    """Requests at the source end of the handshake, one at a time, with the stand-in's
    latency and read data held from each request to the next."""

    def __init__(self):
        self.rows = []
        self.requests = []
        self.latency = 0
        self.rdata = 0

    def step(self, start=0, write=0, address=0, wdata=0):
        self.rows.append((start, write, address, wdata, self.latency, self.rdata))

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def request(self, write, address, wdata=0, latency=1, rdata=0):
        self.latency, self.rdata = latency, rdata
        self.requests.append(dict(row=len(self.rows), write=write, address=address,
                                  wdata=wdata, latency=latency, rdata=rdata))
        self.step(1, write, address, wdata)
        self.idle(TIMEOUT + 16 if latency == NEVER else 32)
        return len(self.requests) - 1

    def lines(self):
        self.idle(8)
        return [" ".join(f"{v:x}" for v in row) for row in self.rows]


def expected_answer(request):
    """Cycles from the unit strobe to the answer, and the response word."""
    if forwarded(request["address"]) and claimed(request["address"]):
        if request["latency"] == NEVER:
            return TIMEOUT, UNMAPPED
        if request["write"]:
            return request["latency"], 0
        return request["latency"] + READ_STAGE, request["rdata"]
    return None, None


def check(stim, out):
    """Every request's strobe, answer and response, then nothing left over. Returns the
    answer row and the response word of each request."""
    bounds = [r["row"] for r in stim.requests] + [len(out)]
    answers = []
    for index, request in enumerate(stim.requests):
        start, end = bounds[index], bounds[index + 1]
        address = request["address"]
        name = f"request {index} at 0x{address:04x}"
        assert out[start][SRC_READY], f"{name}: the source end was not ready"
        strobes = [r for r in range(start, end) if out[r][STROBE]]
        answer_rows = [r for r in range(start, end) if out[r][ANSWER]]
        done_rows = [r for r in range(start, end) if out[r][SRC_DONE]]
        assert len(answer_rows) == 1, f"{name}: answers at rows {answer_rows}"
        assert len(done_rows) == 1, f"{name}: source end done at rows {done_rows}"
        answer = answer_rows[0]
        response = out[answer][RESPONSE]
        assert done_rows[0] > answer and out[done_rows[0]][SRC_RESPONSE] == response, \
            f"{name}: the source end took another response"

        if not forwarded(address):
            assert not strobes, f"{name}: outside the range but strobed at rows {strobes}"
            answers.append((answer, response))
            continue

        assert len(strobes) == 1, f"{name}: unit strobes at rows {strobes}"
        strobe = strobes[0]
        assert strobe < answer
        assert out[strobe][WRITE] == request["write"], f"{name}: unit_write"
        assert out[strobe][ADDRESS] == address, f"{name}: unit_address"
        if request["write"]:
            assert out[strobe][WDATA] == request["wdata"], f"{name}: unit_wdata"

        latency, word = expected_answer(request)
        if latency is None:
            assert answer - strobe <= MISS_LATENCY, \
                f"{name}: miss answered {answer - strobe} cycles after the strobe"
            assert response == UNMAPPED, f"{name}: a miss answered 0x{response:x}"
        else:
            ready = [r for r in range(strobe + 1, end) if out[r][READY]]
            if latency != TIMEOUT:
                assert ready == [strobe + request["latency"]], f"stand-in ready at rows {ready}"
            assert answer - strobe == latency, \
                f"{name}: answered {answer - strobe} cycles after the strobe, not {latency}"
            if request["write"] and word != UNMAPPED:
                assert response >> 32 == 0, f"{name}: a write answered NO_UNIT"
            else:
                assert response == word, f"{name}: response 0x{response:x}, not 0x{word:x}"
        answers.append((answer, response))

    claimed_rows = {row for row, _ in answers}
    stray = [r for r in range(len(out)) if out[r][ANSWER] and r not in claimed_rows]
    assert not stray, f"answers without a request at rows {stray}"
    return answers


def build_stimulus():
    stim = Stimulus()
    stim.idle(8)
    reads = {}

    # Registers of the block itself, before any unit access
    reads["p_init_reset"] = stim.request(0, P_INIT)
    stim.request(1, P_INIT, 0x1357_9BDF)
    stim.request(1, B_INIT, 0x8000_0042)

    # Hits answered after 1 and after 15 cycles, at both ends of the range
    reads["read_1"] = stim.request(0, 0x1205, latency=1, rdata=0xCAFE_0001)
    reads["read_15"] = stim.request(0, 0x124D, latency=15, rdata=0x8765_4321)
    stim.request(1, 0x1200, 0xDEAD_BEEF, latency=1)
    stim.request(1, 0x124D, 0x0BAD_F00D, latency=15)
    reads["read_7"] = stim.request(0, 0x1200, latency=7, rdata=0xFFFF_FFFF)

    # Misses inside the range
    reads["miss_read"] = stim.request(0, 0x1280, latency=1, rdata=0x1111_1111)
    stim.request(1, 0x1208, 0x2222_2222, latency=1)

    # A unit that never answers
    reads["timeout_read"] = stim.request(0, 0x1201, latency=NEVER, rdata=0x3333_3333)
    stim.request(1, 0x1230, 0x4444_4444, latency=NEVER)
    reads["after_timeout"] = stim.request(0, 0x1202, latency=3, rdata=0x5555_AAAA)

    # Outside the range
    reads["below"] = stim.request(0, 0x11FF, latency=1, rdata=0x6666_6666)
    reads["above"] = stim.request(0, 0x1300, latency=1, rdata=0x7777_7777)
    stim.request(1, 0x1300, 0x7777_0000, latency=1)
    reads["p_init"] = stim.request(0, P_INIT, latency=1, rdata=0x0F0F_0F0F)
    reads["b_init"] = stim.request(0, B_INIT, latency=1, rdata=0x0F0F_0F0F)
    return stim, reads


@pytest.fixture(scope="module")
def result(binary):
    stim, reads = build_stimulus()
    out = simulate(binary, "unit_port", stim.lines())
    return stim, reads, out


def test_unit_port(result):
    stim, reads, out = result
    answers = check(stim, out)

    def data(name):
        return answers[reads[name]][1]

    assert data("p_init_reset") == P_INIT_RESET
    assert data("read_1") == 0xCAFE_0001
    assert data("read_15") == 0x8765_4321
    assert data("read_7") == 0xFFFF_FFFF
    assert data("miss_read") == UNMAPPED
    assert data("timeout_read") == UNMAPPED
    assert data("after_timeout") == 0x5555_AAAA, "a request after a time-out"
    assert data("below") == UNMAPPED and data("above") == UNMAPPED
    assert data("p_init") == 0x1357_9BDF and data("b_init") == 0x8000_0042

    # The unit accesses leave the block's own registers alone
    first_unit = stim.requests[3]["row"]
    inits = {out[r][INITS] for r in range(first_unit, len(out))}
    assert inits == {0x1357_9BDF << 32 | 0x8000_0042}, "p_init or b_init moved"
    assert out[8][INITS] == P_INIT_RESET << 32 | B_INIT_RESET


def shift_answer(out, row, by):
    out[row + by][ANSWER], out[row + by][RESPONSE] = 1, out[row][RESPONSE]
    out[row][ANSWER] = 0


def set_response(out, row, word):
    """Change the response of the answer at ``row`` as both ends of the handshake see it."""
    old = out[row][RESPONSE]
    out[row][RESPONSE] = word
    for later in range(row + 1, len(out)):
        if out[later][ANSWER]:
            break
        if out[later][SRC_RESPONSE] == old:
            out[later][SRC_RESPONSE] = word


@pytest.mark.parametrize("fault, message", [
    ("late_answer", "answered 3 cycles after the strobe, not 2"),
    ("early_read", "answered 1 cycles after the strobe, not 2"),
    ("early_timeout", "answered 63 cycles after the strobe, not 64"),
    ("data", "response 0xcafe0081"),
    ("stray_strobe", "outside the range but strobed"),
    ("miss_ok", "a miss answered 0x0"),
])
def test_check_catches(result, fault, message):
    stim, reads, out = result
    answers = check(stim, out)
    bad = copy.deepcopy(out)
    row = answers[reads["read_1"]][0]
    if fault == "late_answer":
        shift_answer(bad, row, 1)
    elif fault == "early_read":
        shift_answer(bad, row, -1)
    elif fault == "early_timeout":
        shift_answer(bad, answers[reads["timeout_read"]][0], -1)
    elif fault == "data":
        set_response(bad, row, 0xCAFE_0081)
    elif fault == "stray_strobe":
        bad[stim.requests[reads["p_init"]]["row"] + 3][STROBE] = 1
    elif fault == "miss_ok":
        set_response(bad, answers[reads["miss_read"]][0], 0)
    with pytest.raises(AssertionError, match=message):
        check(stim, bad)
