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
        self.offer_toggle = 0
        self.offer_byte = 0
        self.offer_sof = False
        self.dp_sync = [0, 0]         # synchronizer of the datapath reset, cleared by the register reset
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
        self.taken_seen = 0
        self.overflow = False
        self.bytes = 0

    def cycle(self, bit_valid, bit_data, bit_frame_start, enable, stream_lock, dp_reset=False):
        """One core cycle; returns the pins the board samples if clk_out_div rises at its end."""
        edge = self.div_edge()
        sample = dict(self.out) if edge else None
        taken = self.taken_toggle
        running = self.dp_sync[1]
        self.dp_sync = [0 if dp_reset else 1, self.dp_sync[0]]

        # clk_out_div side, from this cycle's core registers, cleared once the reset is synchronized
        if edge and not running:
            self.low_phase = False
            self.low_nibble = 0
            self.taken_toggle = 0
            self.out = dict(data=0, valid=0, sof=0, lock=0)
        elif edge:
            self.clock_out(enable, stream_lock, taken)

        # core side: cleared at once by the datapath reset, the offer withdrawn until it is synchronized
        if dp_reset:
            self.reset_core()
            if not enable or not running:
                self.offer_toggle = taken
        else:
            self.clock_core(bit_valid, bit_data, bit_frame_start, enable and running, enable, taken)
        self.cycle_count += 1
        return sample

    def clock_out(self, enable, stream_lock, taken):
        """One clk_out_div edge of the nibble registers."""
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

    def clock_core(self, bit_valid, bit_data, bit_frame_start, offering, enable, taken):
        """One core edge of the byte assembly, the FIFO and the offer."""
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
        if not offering:
            self.offer_toggle = taken
        if not enable:
            self.fifo = []
        else:
            if offering and self.offer_toggle == taken and self.fifo:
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
