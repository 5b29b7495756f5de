"""Output port model, cycle by cycle on the core clock."""

FIFO_DEPTH = 8
DIVIDE = 8


def frame_bytes(frame_length):
    """Decoded bytes in a frame."""
    return (frame_length - 32) * 3 // 16


class OutPort:
    def __init__(self, phase=0):
        self.phase = phase            # core cycles from reset release to the first clk_out_div edge
        self.cycle_count = 0
        self.reset_core()
        # clk_out_div side
        self.low_phase = False
        self.low_nibble = 0
        self.taken_toggle = 0
        self.out = dict(data=0, valid=0, sof=0, lock=0)

    def div_edge(self):
        return (self.cycle_count - self.phase) % DIVIDE == 0 and self.cycle_count >= self.phase

    def reset_core(self):
        """Clear the core side, as the datapath reset does at once."""
        self.shift = 0
        self.bit_count = 0
        self.byte_sof = False
        self.aligned = False
        self.fifo = []
        self.offer_toggle = 0
        self.offer_byte = 0
        self.offer_sof = False
        self.taken_seen = 0
        self.overflow = False
        self.bytes = 0

    def cycle(self, bit_valid, bit_data, bit_frame_start, enable, stream_lock, dp_reset=False):
        """One core cycle; returns the pins the board samples if clk_out_div rises at its end."""
        edge = self.div_edge()
        sample = dict(self.out) if edge else None
        taken = self.taken_toggle

        # datapath reset: the core side at once, the clk_out_div side at its edge
        if dp_reset:
            self.reset_core()
            if edge:
                self.low_phase = False
                self.low_nibble = 0
                self.taken_toggle = 0
                self.out = dict(data=0, valid=0, sof=0, lock=0)
            self.cycle_count += 1
            return sample

        # clk_out_div side, from this cycle's core registers
        if edge:
            if self.low_phase:
                self.out = dict(data=self.low_nibble, valid=1, sof=0, lock=int(stream_lock))
                self.low_phase = False
            elif enable and self.offer_toggle != taken:
                self.out = dict(data=self.offer_byte >> 4, valid=1, sof=int(self.offer_sof), lock=int(stream_lock))
                self.low_nibble = self.offer_byte & 0xF
                self.taken_toggle = self.offer_toggle
                self.low_phase = True
            else:
                self.out = dict(data=0, valid=0, sof=0, lock=int(stream_lock))

        # byte assembly, MSB first
        push = None
        if not enable:
            self.aligned = False
            self.bit_count = 0
        elif bit_valid:
            if bit_frame_start:
                self.shift, self.bit_count, self.byte_sof, self.aligned = bit_data, 1, True, True
            elif self.aligned:
                self.shift = ((self.shift << 1) | bit_data) & 0xFF
                if self.bit_count == 7:
                    push = (self.shift, self.byte_sof)
                    self.bit_count = 0
                    self.byte_sof = False
                else:
                    self.bit_count += 1

        # hand the oldest byte over once the last one was taken
        full = len(self.fifo) >= FIFO_DEPTH
        if not enable:
            self.offer_toggle = taken
            self.fifo = []
        else:
            if self.offer_toggle == taken and self.fifo:
                self.offer_byte, self.offer_sof = self.fifo.pop(0)
                self.offer_toggle ^= 1
            if push is not None:
                if full:
                    self.overflow = True
                else:
                    self.fifo.append(push)

        if taken != self.taken_seen:
            self.bytes = (self.bytes + 1) & 0xFFFF
        self.taken_seen = taken
        self.cycle_count += 1
        return sample
