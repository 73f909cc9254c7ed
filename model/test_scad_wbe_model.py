import unittest

from scad_wbe_model import (SLVERR, Descriptor, Operation, cache_set, chunk_byte,
                            host_page, memory_image, predict)


def descriptors():
    for size in range(7):
        element = 4 << size
        step = min(element, 64)
        yield Descriptor((0x1234 << 12) + 0xFC0, 0x9999 << 12, element, size, 0x55AA)
        for multiple in (1, 3, 70):
            yield Descriptor((0x2345 << 12) + 4096 - 2 * step, (0x9998 << 12) + 8,
                             element + step * multiple, size, 0x1234)


class ModelTest(unittest.TestCase):

    def test_descriptor_round_trip(self):
        for descriptor in descriptors():
            self.assertEqual(Descriptor.decode(descriptor.encode()), descriptor)

    def test_placement(self):
        for descriptor in descriptors():
            operation = Operation(7, 9, 3, 5, descriptor)
            outcome = predict(operation, set())
            element = descriptor.element
            expected = {}
            for chunk in range(operation.chunks):
                for k in range(256 // element):
                    start = descriptor.base + (chunk * 256 // element + k) * descriptor.stride
                    for byte in range(element):
                        expected[start + byte] = chunk_byte(7, chunk, k * element + byte)
            self.assertEqual(memory_image(operation, outcome), expected)

    def test_bursts(self):
        for descriptor in descriptors():
            outcome = predict(Operation(1, 2, 3, 4, descriptor), set())
            for write in outcome.writes:
                self.assertLessEqual(write.length, 3)
                first = write.iova & ~63
                last = first + 64 * (write.length + 1) - 1
                self.assertEqual(first >> 12, last >> 12)
                self.assertEqual(write.host & 0xFFF, write.iova & 0xFFF)
                self.assertEqual(write.host >> 12, host_page(write.page, 0))
            self.assertTrue(outcome.writes[-1].flag)

    def test_small_element_replicated(self):
        descriptor = Descriptor(0x5000 << 12, 0x6000 << 12, 12, 0, 1)
        outcome = predict(Operation(3, 4, 5, 1, descriptor), set())
        beat = outcome.writes[5].beats[0]
        self.assertEqual(beat.strobe, 0xF << 60)
        self.assertEqual((beat.offset, beat.mask), (20, 3))
        self.assertEqual(len(outcome.writes), 65)

    def test_fault_and_error(self):
        descriptor = Descriptor((0x7000 << 12) + 0xF00, 0x8000 << 12, 4, 0, 0x77)
        outcome = predict(Operation(1, 5, 6, 2, descriptor), {0x7001})
        self.assertEqual(len(outcome.writes), 1)
        self.assertEqual(outcome.record, 5 | 6 << 8 | 2 << 15 | 1 << 32)
        operation = Operation(1, 5, 6, 2, descriptor, errors={1: SLVERR})
        outcome = predict(operation, set())
        self.assertFalse(outcome.flag_sent)
        self.assertEqual(outcome.record >> 32, 2)
        outcome = predict(Operation(1, 5, 6, 2, descriptor), {0x8000})
        self.assertEqual(outcome.record >> 32, 1)
        self.assertFalse(any(write.flag for write in outcome.writes))

    def test_aligned_buffers_spread(self):
        pages = [0x200000 + 0x200 * n for n in range(8)]
        self.assertEqual(len({cache_set(page) for page in pages}), 8)


if __name__ == "__main__":
    unittest.main()
