import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import csi_model as model
from csi_model import Command, Cycle, CsiModel, KIND_DATA, KIND_PILOT


class Arithmetic(unittest.TestCase):
    def test_log2_code(self):
        # 100 = 2^6 x 1.5625, so e = 6 and f = floor(1600 / 64) - 16 = 9
        cases = {0: 0, 1: 0, 2: 16, 3: 24, 100: 105, 65535: 255, 1 << 23: 368}
        for value, code in cases.items():
            self.assertEqual(model.log2_code(value), code, value)

    def test_correction_table(self):
        self.assertEqual(model.CORRECTION, (16, 14, 12, 11, 9, 8, 7, 6, 5, 4, 4, 3, 3, 2, 2, 2,
                                            1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0))

    def test_combine(self):
        self.assertEqual(model.combine(100, 100), 116)
        self.assertEqual(model.combine(100, 60), 104)   # |a-b| >> 2 = 10, T = 4
        self.assertEqual(model.combine(None, 60), 60)
        self.assertIsNone(model.combine(None, None))

    def test_prbs(self):
        # all ones for 11 carriers, then w(k) = w(k-9) xor w(k-11)
        self.assertEqual("".join(map(str, model.PRBS[:23])), "11111111111000000000110")
        self.assertEqual(model.PRBS_STATES[0], (1,) * 11)

    def test_pilot_error(self):
        # w = 0: E = (300 - 320, -150 - 80) = (-20, -230), P = 53300
        self.assertEqual(model.pilot_power(100, -50, 80, 20, 0, 2), 53300 >> 2)
        # w = 1: E = (620, -70), P = 389300, saturates after the shift
        self.assertEqual(model.pilot_power(100, -50, 80, 20, 1, 2), 0xFFFF)
        self.assertEqual(model.pilot_power(-3, 0, 0, 0, 0, 0), 81)

    def test_mirror(self):
        last = 468
        self.assertEqual([model.mirror(j, last) for j in (-3, -1, 0, 1)], [3, 1, 0, 1])
        self.assertEqual([model.mirror(j, last) for j in (467, 468, 469, 471)], [467, 468, 467, 465])

    def test_window_edges(self):
        columns = list(range(0, 4690, 10))
        coefs = (64, 48, 32, 16, 0)
        smoothed = model.window(columns, coefs, 3)
        # column 0 sees columns 1, 2, 3 on both sides
        self.assertEqual(smoothed[0], (2 * (48 * 10 + 32 * 20 + 16 * 30)) >> 8)
        # the last column sees 467, 466, 465 on both sides
        expected = (64 * 4680 + 2 * (48 * 4670 + 32 * 4660 + 16 * 4650)) >> 8
        self.assertEqual(smoothed[468], expected)
        self.assertEqual(model.interpolate(smoothed, 4), (171 * smoothed[1] + 85 * smoothed[2]) >> 8)

    def test_weights(self):
        self.assertEqual(model.branch_weight(100, 60, 2), 10)
        self.assertEqual(model.branch_weight(50, 60, 2), 1)
        self.assertEqual(model.branch_weight(61, 60, 2), 1)
        self.assertEqual(model.branch_weight(300, -12, 1), 31)
        self.assertEqual(model.combined_weight(150, 140, 0), 10)
        self.assertEqual(model.combined_weight(-200, 140, 3), 1)


class Sequencing(unittest.TestCase):
    @staticmethod
    def symbol(mode, phase):
        last = model.LAST_CARRIER[mode]
        lines = []
        for index in range(last + 1):
            kind = KIND_PILOT if index == last or index % 12 == 3 * phase else KIND_DATA
            lines.append(Cycle(valid=1, start=int(index == 0), index=index, mode=mode, kind=kind,
                               values=(30, 10, 400, 0) * 4))
        return lines

    def run_lines(self, lines):
        cycles = [Cycle(rst=0)] * 3 + [Cycle() for _ in range(10)] + lines + [Cycle() for _ in range(60)]
        return CsiModel().run(cycles)

    def test_reset_release(self):
        # rst rises in line 3, so line 11 is the first carrier taken
        lines = self.symbol(1, 1)
        result = CsiModel().run([Cycle(rst=0)] * 3 + lines[-8:] + lines + [Cycle()] * 40)
        self.assertEqual(result.words[0][:3], (11, 41, 1))

    def test_gap_clears_earlier_carriers(self):
        lines = []
        for phase in (0, 1, 2, 3, 0):
            lines += self.symbol(1, phase)
        lines[4 * 1405 + 600] = Cycle()
        result = self.run_lines(lines)
        gap_cycle = 13 + 4 * 1405 + 600
        words = {word[0]: word for word in result.words}
        self.assertTrue(any(words[gap_cycle - 13][3:]))
        for cycle in range(gap_cycle - 12, gap_cycle):
            if cycle in words:
                self.assertEqual(words[cycle][3:], (0,) * 5, cycle)
        self.assertFalse([word for word in result.words if word[0] > gap_cycle and any(word[3:])])

    def test_register_read(self):
        lines = self.symbol(1, 0)
        cycles = [Cycle(rst=0)] * 3 + [Cycle() for _ in range(10)] + lines + [Cycle() for _ in range(200)]
        read = Command("R", model.ADDR_STATUS)
        cycles[-150].commands.append(read)
        result = CsiModel().run(cycles)
        self.assertEqual(result.reads[0][2], model.STATUS_SYMBOL)


if __name__ == "__main__":
    unittest.main()
