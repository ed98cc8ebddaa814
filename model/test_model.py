import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pregel_tad_model as pm  # noqa: E402
from pregel_tad_model import rshr, sat, sine, QUARTER  # noqa: E402


class Arithmetic(unittest.TestCase):
    def test_rshr(self):
        self.assertEqual(rshr(5, 1), 3)
        self.assertEqual(rshr(-5, 1), -3)
        self.assertEqual(rshr(-1, 1), -1)
        self.assertEqual(rshr(-6, 2), -2)
        self.assertEqual(rshr(-3, 2), -1)
        self.assertEqual(rshr(-5, 2), -1)
        self.assertEqual(rshr(7, 0), 7)
        self.assertEqual(rshr(3, -2), 12)
        self.assertEqual(list(rshr(np.array([-6, -5, 5, 6]), 2)), [-2, -1, 1, 2])

    def test_sat(self):
        self.assertEqual(sat(40000, 16), 32767)
        self.assertEqual(sat(-40000, 16), -32768)
        self.assertEqual(sat(-5, 8, False), 0)
        self.assertEqual(sat(300, 8, False), 255)
        self.assertEqual(sat(524288, 20), 524287)

    def test_sine_table(self):
        self.assertEqual(QUARTER[0], 3)
        self.assertEqual(QUARTER[10], 66)
        self.assertEqual(QUARTER[255], 1023)
        self.assertEqual(list(sine([0, 10, 256, 512, 768 + 10])), [3, 66, 1023, -3, -QUARTER[245]])


def configured(writes):
    model = pm.PregelTad()
    model.add(pm.Stim(2, pm.OP_RST, offset=40, length=104))
    cycle = 40
    for addr, data in writes:
        model.add(pm.Stim(cycle, pm.OP_WRITE, addr=addr, data=data))
        cycle += pm.ACCESS_CYCLES
    return model, cycle


class Datapath(unittest.TestCase):
    def test_matched_filter(self):
        # with taps 100 and -50 at shift 3, samples 100 and 200 leave residuals 100 and 194
        model, cycle = configured([(pm.COEF, 0x0000CE64), (pm.MF_SHIFT, 0x3), (pm.TEMPLATE_EN, 1), (pm.CONTROL, 1)])
        model.add(pm.Stim(cycle, pm.OP_STROBE, data=0))
        model.add(pm.Stim(cycle + 5, pm.OP_RDR, data=100))
        model.add(pm.Stim(cycle + 13, pm.OP_RDR, data=200))
        model.run(cycle + 28)
        self.assertEqual(list(model.delay_line[:3]), [194, 100, 0])
        self.assertEqual(model.tracker_rdr, rshr(100 * 1024, 4) + rshr(198400, 4))
        self.assertEqual(model.wedge.peak_max[0], 7)

    def test_taps_read_at_their_step(self):
        # a COEF write at C+5 reaches taps 2 and 3 of the sample at C and leaves taps 0 and 1
        model, cycle = configured([(pm.COEF, 0x01010101), (pm.MF_SHIFT, 0), (pm.TEMPLATE_EN, 1), (pm.CONTROL, 1)])
        model.add(pm.Stim(cycle, pm.OP_STROBE, data=0))
        captures = [cycle + 5 + 8 * k for k in range(4)]
        for capture in captures:
            model.add(pm.Stim(capture, pm.OP_RDR, data=100))
        last = captures[-1]
        model.add(pm.Stim(last + 5 - model.write_delay, pm.OP_WRITE, addr=pm.COEF, data=0x7F7F7F7F))
        model.run(last + 20)
        taps = model.delay_line[:4]
        mixed = int(taps[0] + taps[1] + 127 * (taps[2] + taps[3]))
        self.assertEqual(model.magnitude_log[-1], (last, [rshr(abs(mixed), 8), 0]))

    def test_demodulation_window(self):
        # hdemod_en must stand from T_o+2 to T+1 for the ended wedge to count
        wedge = pm.Wedge(0, 0, 0, False, [0, 0], None)
        wedge.strobe_end = 100
        for fall, held in ((101, False), (102, True), (2, False)):
            model = pm.PregelTad()
            model.regs[pm.CONTROL] = 0x1
            model.history[pm.CONTROL] = [(fall, 0x3)]
            self.assertEqual(model._demod_held(wedge), held)

    def test_statistics(self):
        model = pm.PregelTad()
        model.regs[pm.CONTROL] = 0x13
        model.regs[pm.STATS_CFG] = pm.RESET_VALUE[pm.STATS_CFG]
        wedge = pm.Wedge(0, 0, 0, False, model.epoch, None)
        wedge.strobe_end = 60
        wedge.harmonic_armed = True
        wedge.i_sum[:3] = [2000 * 512, 4000 * 512, 0]
        wedge.q_sum[:3] = [1000 * 512, 0, 0]
        means = np.array([1000, 1000, 1002, 0, 0, 0, 0, 0])
        variances = np.array([100, 100, 100, 0, 0, 0, 0, 0])
        wedge.harmonic = pm.Word(pm.HARMONIC, model.epoch[pm.HARMONIC], True,
                                 list(pm.pack_slots(means)) + list(pm.pack_slots(variances)))
        model._statistics(wedge, 100)

        self.assertEqual(list(wedge.energy[:3]), [1221, 3906, 0])
        self.assertEqual(wedge.contact_mask, 0x02)
        mean = pm.unpack_slots(model.memory["hmean0"][0], model.memory["hmean1"][0])
        var = pm.unpack_slots(model.memory["hvar0"][0], model.memory["hvar1"][0])
        self.assertEqual(list(mean[:3]), [1055, 1000, 751])
        self.assertEqual(list(var[:3]), [123, 100, 1056])
        self.assertEqual(model.arising[100], [(3 << 60) | (0x02 << 39) | 3906])

    def test_statistics_enable(self):
        # hdemod_en counts for the crossing as it stands after T+17
        for fall, mask in ((77, 0), (78, 0x02)):
            model = pm.PregelTad()
            model.regs[pm.CONTROL] = 0x11
            model.history[pm.CONTROL] = [(fall, 0x13)]
            wedge = pm.Wedge(0, 0, 0, False, model.epoch, None)
            wedge.strobe_end = 60
            wedge.harmonic_armed = True
            wedge.i_sum[1] = 4000 * 512
            means = np.array([0, 1000, 0, 0, 0, 0, 0, 0])
            variances = np.array([0, 100, 0, 0, 0, 0, 0, 0])
            wedge.harmonic = pm.Word(pm.HARMONIC, model.epoch[pm.HARMONIC], True,
                                     list(pm.pack_slots(means)) + list(pm.pack_slots(variances)))
            model._statistics(wedge, 100)
            self.assertEqual(wedge.contact_mask, mask)


class Touchdown(unittest.TestCase):
    def test_command_one_edge_after_the_write(self):
        model = pm.PregelTad()
        model.regs[pm.CONTROL] = 0x3
        model._write(pm.TD_CMD, 1, 100)
        model._write(pm.TD_CMD, 2, 110)
        model.run(120)
        self.assertEqual([(h["edge"], h["value"]) for h in model.heater_changes], [(102, 256), (112, 0)])
        self.assertEqual(model.arise_log, [111])

    def test_evaluation_settings(self):
        # the evaluation at T+41 takes TD_RULE as it stood after T+40
        def rule(step):
            return step | (1 << 6) | (1 << 10) | (1 << 14)
        for written, code in ((40, 108), (41, 104)):
            model = pm.PregelTad()
            model.td_state, model.counting, model.heater = pm.DWELL, True, 100
            model.regs[pm.TD_RULE] = rule(8)
            model.history[pm.TD_RULE] = [(written, rule(4))]
            model._search_tick(0, 41)
            self.assertEqual(model.heater, code)


class WedgeIndex(unittest.TestCase):
    def setUp(self):
        pm.set_wedge_bits(10)

    def tearDown(self):
        pm.set_wedge_bits(9)

    def test_fields(self):
        model = pm.PregelTad()
        self.assertEqual([model._read(addr, 0) for addr in (pm.WEDGES, pm.TD_RULE, pm.TD_WINDOW, pm.MEM_ADDR)],
                         [0x3FF, 0x884, 0x00080004, 0])
        for addr in (pm.WEDGES, pm.TD_RULE, pm.TD_WINDOW, pm.MEM_ADDR):
            model._write(addr, 0xFFFFFFFF, 10)
        self.assertEqual([model._read(addr, 11) for addr in (pm.WEDGES, pm.TD_RULE, pm.TD_WINDOW, pm.MEM_ADDR)],
                         [0x3FF, 0x3FFF, 0x03FF03FF, 0x73FF])

    def test_record_and_status(self):
        model = pm.PregelTad()
        model.regs[pm.CONTROL] = 0x21
        model._strobe(100, 900)
        model._strobe(200, 600)
        self.assertEqual(model.arising[201], [(5 << 61) | (1 << 57) | (600 << 47) | (2 << 45) | 901])
        self.assertEqual(pm.record_kind(model.arising[201][0]), 5)
        self.assertEqual(pm.record_index(model.arising[201][0]), 600)
        self.assertEqual(model._read(pm.STATUS, 210) >> 10, (1 << 10) | 600)

    def test_window_word(self):
        model = pm.PregelTad()
        model.regs[pm.MEM_ADDR] = 0x13FF
        model.regs[pm.MEM_WDATA_LO] = 5
        model._window(True, 10)
        self.assertEqual(model.memory["hmean0"][1023], 5)
        self.assertIsNone(model.memory["hmean0"][511])

    def test_window_edges(self):
        # a TD_WINDOW write at edge 40 reaches td_n of a tick at T from T = 1 on and td_m from T = 0 on
        model = pm.PregelTad()
        model.regs[pm.TD_WINDOW] = 700 << 16 | 3
        model.history[pm.TD_WINDOW] = [(40, 701 << 16 | 2)]
        self.assertEqual([(model._td_n(tick), model._td_m(tick)) for tick in (-1, 0, 1)],
                         [(701, 2), (701, 3), (700, 3)])


if __name__ == "__main__":
    unittest.main()
