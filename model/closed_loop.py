# Closed-loop drive of the model and case-file writing

from itic_model import Block, ADDR_SNAP_SIDE, pack_lanes, unpack_lanes, sat


class Session:
    """Drives the model cycle by cycle as the detector would, and records the case lines."""

    def __init__(self, block=None, record=True, err_lag=0, dec_lag=0):
        self.block = block if block is not None else Block()
        self.record = record
        self.lines = []
        self.idle = 0
        self.err_lag = err_lag
        self.dec_lag = dec_lag
        self.sent = {}
        self.outputs = {}
        self.error_hook = None
        self.cycle_hook = None
        self.reset_left = 0
        self.matched_input = None

    # case-file lines
    def emit(self, text):
        if not self.record:
            return
        if self.idle:
            self.lines.append(f"W {self.idle:x}")
            self.idle = 0
        self.lines.append(text)

    def comment(self, text):
        self.emit(f"# {text}")

    def write(self, addr, data, background=False):
        regs = self.block.regs
        accepted = regs.check_write(addr, data, self.block.active)
        if accepted:
            regs.write(addr, data)
            self.block.update_copy()
        prefix = "B " if background else ""
        self.emit(f"{prefix}{'C' if accepted else 'E'} {addr:03x} {data:08x}")
        return accepted

    def read(self, addr):
        value = self.block.regs.read(addr, int(self.block.active))
        self.emit(f"Q {addr:03x} {value:08x}")
        return value

    def snapshot(self, read_words=True):
        self.block.take_snapshot()
        self.emit("N")
        if read_words:
            for base in ADDR_SNAP_SIDE:
                for offset in range(0, 0x4C, 4):
                    self.read(base + offset)

    def poll_active(self):
        """Let the frame end and the next one arm, as the testbench's ACTIVE poll does."""
        block = self.block
        self.emit("A")
        limit = block.cycle + 2000
        while block.active or (block.armed_from is not None and block.cycle < block.armed_from):
            if block.cycle > limit:
                raise RuntimeError("frame does not end")
            out_valid = self.step(None, record=False)
            if out_valid:
                raise RuntimeError("output while polling ACTIVE")

    def wait(self, cycles):
        for _ in range(cycles):
            self.step(None)

    def read_reset(self, cycles):
        self.emit(f"K {cycles:x}")
        self.reset_left = cycles + 2

    # one clk_rd cycle
    def step(self, group, record=True):
        """group is None or (lanes, sync, ideal, nibble)."""
        block = self.block
        t = block.cycle
        err_valid = err_data = dec_valid = dec_data = 0
        out = self.outputs.get(t - self.err_lag)
        if out is not None:
            errors = [sat(y - ideal, 8) for y, ideal in zip(out[0], out[1])]
            if self.error_hook is not None:
                errors = self.error_hook(t, errors)
            if errors is not None:
                err_valid, err_data = 1, pack_lanes(errors)
        out = self.outputs.get(t - self.dec_lag)
        if out is not None:
            dec_valid, dec_data = 1, out[2]
        if group is not None:
            lanes, sync, ideal, nibble = group
            smp_valid, smp_sync, smp_data = 1, int(sync), pack_lanes(lanes)
            self.sent[t] = (ideal, nibble, smp_data)
        else:
            smp_valid = smp_sync = smp_data = 0
        in_reset = self.reset_left > 0
        if in_reset:
            self.reset_left -= 1
            out_valid, out_data = block.clock_in_reset()
        else:
            out_valid, out_data = block.clock(smp_valid, smp_sync, smp_data, err_valid, err_data,
                                              dec_valid, dec_data)
        meta = self.sent.pop(t - 7, None)
        self.matched_input = meta
        if out_valid:
            self.outputs[t] = (unpack_lanes(out_data), meta[0], meta[1])
        self.outputs.pop(t - max(self.err_lag, self.dec_lag) - 1, None)
        if self.cycle_hook is not None:
            self.cycle_hook(t, out_valid, out_data)
        if record and self.record:
            if not (smp_valid or err_valid or dec_valid or out_valid or in_reset):
                self.idle += 1
            else:
                self.emit(f"S {smp_valid} {smp_sync} {smp_data:x} {err_valid} {err_data:x} "
                          f"{dec_valid} {dec_data:x} {out_valid} {out_data if out_valid else 0:x}")
        return out_valid

    def drain(self):
        """Run until no output, error or decision is outstanding."""
        lag = max(self.err_lag, self.dec_lag)
        while self.sent or any(c >= self.block.cycle - lag for c in self.outputs):
            self.step(None)

    def text(self, header):
        self.emit("")
        body = [line for line in self.lines if line]
        return "\n".join(header + body) + "\n"
