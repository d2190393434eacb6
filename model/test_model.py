#!/usr/bin/env python3
import os
import sys
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import context_engine_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def trap(restore, simd, wave, vgpr_count, base, **options):
    fields = dict(lanes=64, sgpr_count=0, lds_base=0, lds_size=0)
    fields.update(options)
    return model.Trap(restore, simd, wave, fields["lanes"], base, vgpr_count, fields["sgpr_count"],
                      fields["lds_base"], fields["lds_size"])


class ModelTest(unittest.TestCase):

    def test_round_trip(self):
        engine = model.Engine()
        engine.writeback(0, 3, 7)
        engine.save(trap(False, 0, 3, 8, 0x1000, sgpr_count=9, lds_base=0x40, lds_size=128))
        engine.restore(trap(True, 2, 5, 8, 0x1000, sgpr_count=9, lds_base=0x40, lds_size=128))
        for vgpr in range(8):
            for beat in range(4):
                self.assertEqual(engine.row(2, 5, vgpr, beat), engine.row(0, 3, vgpr, beat))
        self.assertEqual(engine.state_file(2, 5), engine.state_file(0, 3))
        self.assertEqual(engine.sgpr_file(2, 5)[:10], engine.sgpr_file(0, 3)[:10])
        self.assertNotEqual(engine.sgpr_file(2, 5)[10], engine.sgpr_file(0, 3)[10])

    def test_partial_wave_keeps_upper_lanes(self):
        engine = model.Engine()
        engine.preload(0x8000, 3, 2)
        before = engine.row(1, 1, 1, 2)
        writes = engine.restore(trap(True, 1, 1, 2, 0x8000, lanes=37))
        after = engine.row(1, 1, 1, 2)
        masks = [mask for vgpr, beat, data, mask in writes["rf"] if vgpr == 1]
        self.assertEqual(masks, [0xFFFF, 0xFFFF, 0x001F, 0x0000])
        upper = sum(0xFFFFFFFF << (32 * i) for i in range(5, 16))
        self.assertEqual(after & upper, before & upper)
        self.assertEqual(after & ~upper & ((1 << 512) - 1), engine.read_beat(0x8000 + 1024 + 256 + 128) & ~upper)

    def test_sgpr_beats_and_enables(self):
        engine = model.Engine()
        collector, _, _ = engine.save(trap(False, 0, 0, 0, 0, sgpr_count=21))
        self.assertEqual([address for address, _, _ in collector], [0, 64, 128])
        self.assertEqual(collector[2][2], 0x0000_0000_00FF_FFFF)
        self.assertEqual(model.sgpr_pairs(200), 64)
        self.assertEqual(model.sgpr_pairs(0), 0)

    def test_trap_errors(self):
        program = model.Program("check", 1, 1000)
        program.load(0, 2, 10, tag=5, hold=True)
        program.release(0, 5)
        program.load(0, 2, 11, tag=5, hold=True)
        first = program.save(1, 0, 1, 0, sgpr_count=129)
        program.raw_issue(0, 3, 20, 5)
        second = program.save(0, 2, 1, 0x4_0000)
        program.evaluate()
        self.assertTrue(program.traps[first].expect_error)
        self.assertTrue(program.traps[second].expect_error)
        self.assertEqual(program.engine.table_error, [True, False, False, False])

    def test_tag_sweep_expects_every_error(self):
        program = model.run_tag_error()
        program.evaluate()
        raised = [op[2] for op in program.ops if op[0] == "RING" and op[1][1] == model.STATUS
                  and op[2] == 0x000F_0001]
        self.assertEqual(len(raised), model.RETURN_TABLE_DEPTH)

    def test_drain_holds_every_tag_of_every_table(self):
        program = model.run_drain()
        tags = {(fields & 3, (fields >> 16) & 255) for name, fields, _ in program.ops
                if name == "LOAD" and (fields >> 24) & 0xFFFF == model.PREDICTED
                and (fields >> 16) & 255 != model.AUTO_TAG}
        self.assertEqual(len(tags), 4 * model.RETURN_TABLE_DEPTH)

    def test_write_order_restores_follow_their_saves(self):
        program = model.run_write_order()
        followers = [trap for trap in program.traps if trap.follows is not None]
        self.assertGreaterEqual(len(followers), 12)
        for trap in followers:
            save = program.traps[trap.follows]
            self.assertTrue(trap.restore and not save.restore)
            self.assertEqual((trap.simd, trap.wave, trap.base), (save.simd, save.wave, save.base))
            # a restore of the state and SGPRs alone reads the same beats at any VGPR count
            if trap.vgpr_count or trap.lds_size:
                self.assertEqual(trap.vgpr_count, save.vgpr_count)
            else:
                self.assertEqual(trap.sgpr_count, save.sgpr_count)

    def test_write_order_wraps_the_counts(self):
        program = model.run_write_order()
        held = [trap for trap in program.traps if not trap.restore and trap.lds_size == 65536]
        self.assertEqual(len(held), 4)
        self.assertEqual(sum(model.save_beat_count(trap.sgpr_count, trap.vgpr_count, trap.lds_size)
                             for trap in held), 8228)
        self.assertGreater(program.beats_taken(), model.COUNT_MODULUS + 4096)

    def test_save_beat_count(self):
        engine = model.Engine()
        for sgpr_count, vgpr_count, lds_size in ((0, 0, 0), (17, 3, 128), (130, 256, 65536)):
            streams = engine.save(trap(False, 1, 2, vgpr_count, 0x10000, sgpr_count=sgpr_count,
                                       lds_size=lds_size))
            self.assertEqual(sum(len(stream) for stream in streams),
                             model.save_beat_count(sgpr_count, vgpr_count, lds_size))

    def test_cases_match_the_model(self):
        for revision, directory in ((model.BASE_REVISION, CASES), (model.ECO_REVISION, os.path.join(CASES, "eco"))):
            for run in model.RUNS + model.BAD_RUNS + model.STEPPING_RUNS:
                program = model.build(run, revision)
                program.evaluate()
                expected = ["%064x" % program.encode(op) for op in program.ops]
                with open(os.path.join(directory, program.name + ".hex")) as handle:
                    lines = [line for line in handle.read().splitlines() if not line.startswith("//")]
                self.assertEqual(lines, expected, "%s %s" % (revision, program.name))

    def test_base_save_timing(self):
        timing = model.SaveTiming(128)
        self.assertEqual((timing.first_word, timing.last_word), (73, 1096))
        self.assertEqual(len(timing.words), 1024)
        self.assertEqual(timing.stall_holds, 0)
        self.assertEqual(timing.first_beat_rows, 70)
        self.assertEqual(timing.save_cycles, 1102)

    def test_eco_save_timing(self):
        timing = model.SaveTiming(128, model.ECO_REVISION)
        self.assertEqual((timing.first_word, timing.last_word), (32, 1083))
        self.assertEqual(len(timing.words), 1024)
        self.assertEqual((timing.stall_holds, timing.lost_cycles), (15, 35))
        self.assertEqual(timing.first_beat_rows, 26)
        self.assertEqual(timing.save_cycles, 1089)
        self.assertLessEqual(timing.save_cycles, 1120)
        # never two stalled decisions in a row, and none before 18 rows are decided
        self.assertTrue(all(later - earlier >= 2 for earlier, later in zip(timing.held, timing.held[1:])))
        self.assertGreaterEqual(sum(1 for cycle in timing.decisions if cycle < timing.held[0]), 18)

    def test_revisions_agree_up_to_sixteen_rows(self):
        for vgpr_count in range(1, 5):
            base = model.SaveTiming(vgpr_count)
            eco = model.SaveTiming(vgpr_count, model.ECO_REVISION)
            self.assertEqual((base.words, base.stall_holds), (eco.words, eco.stall_holds), vgpr_count)
        # a wave of five VGPRs closes its bank on row 20 while the read-out of rows 0 to 15
        # still waits for the writes, so its first word comes no earlier than in the base
        for vgpr_count in (5, 16, 64, 256):
            base = model.SaveTiming(vgpr_count)
            eco = model.SaveTiming(vgpr_count, model.ECO_REVISION)
            if vgpr_count > 5:
                self.assertLess(eco.first_word, base.first_word)
            self.assertLessEqual(eco.first_word, base.first_word)
            self.assertLessEqual(eco.last_word, base.last_word)

    def test_staging_expectations(self):
        expected = {model.BASE_REVISION: [70, 0, 0, 64, 12], model.ECO_REVISION: [26, 0, 16, 0, 12]}
        for revision, rows in expected.items():
            program = model.build(model.run_staging, revision)
            program.evaluate()
            saves = [trap for trap in program.traps if not trap.restore]
            self.assertEqual([trap.first_rows for trap in saves], rows, revision)
            self.assertEqual(program.encode(program.ops[0]) >> 64 & 1, int(revision == model.ECO_REVISION))

    def test_base_cases_carry_no_stepping_fields(self):
        for run in model.RUNS + model.BAD_RUNS:
            program = model.build(run)
            program.evaluate()
            for trap in program.traps:
                self.assertEqual((trap.timed, trap.first_rows, trap.stall_holds, trap.save_cycles), (False, 0, 0, 0))


if __name__ == "__main__":
    unittest.main()
