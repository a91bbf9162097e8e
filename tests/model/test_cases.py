import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import cid_model as cm  # noqa: E402
import gen_cases  # noqa: E402

OPS = {gen_cases.SAMPLE, gen_cases.RING_WRITE, gen_cases.RING_READ,
       gen_cases.EVT_READY, gen_cases.WAIT, gen_cases.DRAIN,
       gen_cases.CORE_RESET, gen_cases.RING_RESET}


def data_words(text, digits):
    lines = text.splitlines()
    assert lines[0].startswith("//") and "model/gen_cases.py" in lines[0]
    words = lines[1:]
    assert all(len(word) == digits for word in words)
    values = [int(word, 16) for word in words]
    assert values[0] == len(values) - 1
    return values[1:]


class CaseFiles(unittest.TestCase):
    """The committed runs are what the generator writes today."""

    LAGS = cm.LAGS

    @classmethod
    def setUpClass(cls):
        cls.folder = gen_cases.CASE_FOLDERS[cls.LAGS]
        cls.runs = [make(cls.LAGS) for make in gen_cases.RUNS]

    def test_files_are_current(self):
        for run in self.runs:
            commands, events = run.render()
            with self.subTest(run=run.name):
                path = self.folder / ("%s.cmd.hex" % run.name)
                self.assertEqual(path.read_text(), commands)
                path = self.folder / ("%s.evt.hex" % run.name)
                self.assertEqual(path.read_text(), events)

    def test_no_other_cases(self):
        names = {path.name for path in self.folder.glob("*.hex")}
        expected = {"%s.%s.hex" % (run.name, kind) for run in self.runs for kind in ("cmd", "evt")}
        self.assertEqual(names, expected)

    def test_model_lag_count(self):
        for run in self.runs:
            with self.subTest(run=run.name):
                self.assertEqual(run.model.read(cm.CONFIG), (cm.DONE, self.LAGS | cm.LAYOUT_REVISION << 8))

    def test_command_fields(self):
        for run in self.runs:
            commands, events = run.render()
            with self.subTest(run=run.name):
                words = data_words(commands, 20)
                event_count = len(data_words(events, 16))
                for word in words:
                    op, gap, payload = word >> 72, (word >> 56) & 0xFFFF, word & (2 ** 56 - 1)
                    self.assertIn(op, OPS)
                    if op == gen_cases.SAMPLE:
                        self.assertLess(payload, 2 ** 48)
                    if op in (gen_cases.RING_WRITE, gen_cases.RING_READ):
                        self.assertIn(payload >> 48, (cm.DONE, cm.NO_REGISTER, cm.READ_ONLY))
                    if op == gen_cases.DRAIN:
                        self.assertEqual(payload >> 16, event_count)

    def test_signal_lags_below_lag_count(self):
        for run in self.runs:
            with self.subTest(run=run.name):
                self.assertTrue(run.signals)
                for signal in run.signals.values():
                    self.assertLess(signal.lag, self.LAGS)

    def test_event_lag_field(self):
        # bits 55:53 stay 0 at both lag counts
        for run in self.runs:
            with self.subTest(run=run.name):
                for word in run.model.events:
                    self.assertLess(cm.split_event(word)["lag"], self.LAGS)
                    self.assertEqual((word >> 53) & 7, 0)

    def test_reads_at_the_top_of_the_stride(self):
        # Below 32 lags the words at or above the lag count read 0. At 32 every
        # word is mapped, and lag 31 reads a written accumulator.
        for run in self.runs:
            with self.subTest(run=run.name):
                reads = []
                for op, gap, payload in run.commands:
                    address = (payload >> 32) & 0xFFFF
                    if op == gen_cases.RING_READ and cm.ACC_I <= address < cm.ACC_Q + 512:
                        lag = (address - cm.ACC_I) % cm.LAG_STRIDE
                        if lag >= min(self.LAGS, cm.LAG_STRIDE - 1):
                            reads.append((address >= cm.ACC_Q, payload >> 48,
                                          payload & 0xFFFFFFFF))
                self.assertIn(False, [read[0] for read in reads])
                self.assertIn(True, [read[0] for read in reads])
                if self.LAGS < cm.LAG_STRIDE:
                    self.assertTrue(all(read[1:] == (cm.DONE, 0) for read in reads))
                else:
                    self.assertTrue(all(read[1] == cm.DONE and read[2] != 0 for read in reads))

    def test_every_sample_lands_in_a_run(self):
        for run in self.runs:
            with self.subTest(run=run.name):
                self.assertIsNone(run.model.open)
                self.assertEqual(run.model.evt_ready, 1)


class CaseFiles32(CaseFiles):
    """The same at 32 lags, in tests/cases_l32."""

    LAGS = cm.LAG_STRIDE

    def test_upper_lags_used(self):
        lags = [signal.lag for run in self.runs for signal in run.signals.values()]
        self.assertIn(cm.LAG_STRIDE - 1, lags)
        self.assertGreaterEqual(sum(lag >= cm.LAGS for lag in lags), 8)


if __name__ == "__main__":
    unittest.main()
