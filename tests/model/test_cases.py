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

    @classmethod
    def setUpClass(cls):
        cls.runs = [make() for make in gen_cases.RUNS]

    def test_files_are_current(self):
        for run in self.runs:
            commands, events = run.render()
            with self.subTest(run=run.name):
                path = gen_cases.CASES / ("%s.cmd.hex" % run.name)
                self.assertEqual(path.read_text(), commands)
                path = gen_cases.CASES / ("%s.evt.hex" % run.name)
                self.assertEqual(path.read_text(), events)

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
                    self.assertLess(signal.lag, cm.LAGS)

    def test_reads_beyond_lag_count(self):
        for run in self.runs:
            with self.subTest(run=run.name):
                reads = []
                for op, gap, payload in run.commands:
                    address = (payload >> 32) & 0xFFFF
                    if op == gen_cases.RING_READ and cm.ACC_I <= address < cm.ACC_Q + 512:
                        if (address - cm.ACC_I) % cm.LAG_STRIDE >= cm.LAGS:
                            reads.append((address >= cm.ACC_Q, payload >> 48,
                                          payload & 0xFFFFFFFF))
                self.assertIn(False, [read[0] for read in reads])
                self.assertIn(True, [read[0] for read in reads])
                self.assertTrue(all(read[1:] == (cm.DONE, 0) for read in reads))

    def test_every_sample_lands_in_a_run(self):
        for run in self.runs:
            with self.subTest(run=run.name):
                self.assertIsNone(run.model.open)
                self.assertEqual(run.model.evt_ready, 1)


if __name__ == "__main__":
    unittest.main()
