#!/usr/bin/env python3
# =============================================================================
# test_model.py : unit tests of the reference model
# =============================================================================

import os
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, os.path.join(HERE, "cases"))

from talc_model import (Engine, histogram_bin, segment_value,  # noqa: E402
                        split_record, url_bucket)
import generate  # noqa: E402


def feed(engine, data, flow, direction, time=0, open_=False):
    """Send bytes as beats of up to 32 bytes; returns the records made."""
    made = []
    for start in range(0, len(data), 32):
        made += engine.beat(data[start:start + 32], flow, direction,
                            open_ and start == 0, False, time)
    return made


def exchange(engine, flow, request, response, t_request=100, t_response=350):
    feed(engine, request, flow, 0, t_request)
    return feed(engine, response, flow, 1, t_response)


class UrlHash(unittest.TestCase):
    def test_root(self):
        self.assertEqual(url_bucket("/"), 0x00)

    def test_segments_worked_by_hand(self):
        # u^rotl(s,1)^rotl(e,2)^rotl(r,3)^rotl(s,4) = 75^E6^95^93^37
        self.assertEqual(segment_value(b"users"), 0xA2)
        self.assertEqual(segment_value(b"orders"), 0x78)
        self.assertEqual(segment_value(b"42"), 0x5A)
        self.assertEqual(segment_value(b""), 0x00)

    def test_example_rows(self):
        # H: 0 -> 0 -> A2 -> rotl(A2)^5A = 1F -> rotl(1F)^78 = 46
        self.assertEqual(url_bucket("/users/42/orders?id=7"), 0x46)
        self.assertEqual(url_bucket("/users/977/orders"), 0x46)

    def test_query_and_mixed_digits(self):
        self.assertEqual(url_bucket("/a?x/y"), url_bucket("/a"))
        self.assertNotEqual(url_bucket("/v1"), url_bucket("/11"))
        self.assertEqual(url_bucket("*"), 0x2A)


class Pairing(unittest.TestCase):
    def test_pipelined_content_length(self):
        engine = Engine()
        feed(engine, b"GET /a HTTP/1.1\r\n\r\nGET /b HTTP/1.1\r\n\r\n", 5, 0,
                    time=1000)
        made = feed(engine, b"HTTP/1.1 200 OK\r\nContent-Length: 3\r\n\r\n", 5, 1,
                    time=1500)
        self.assertEqual(len(made), 1)
        made += feed(engine, b"abcHTTP/1.1 404 No\r\n\r\n", 5, 1, time=1700)
        self.assertEqual(len(made), 2)
        first, second = (split_record(r) for r in made)
        self.assertEqual((first["status"], first["latency"], first["bucket"]),
                         (200, 500, url_bucket("/a")))
        self.assertEqual((second["status"], second["latency"]), (404, 700))

    def test_head_response_has_no_body(self):
        engine = Engine()
        feed(engine, b"HEAD / HTTP/1.1\r\n\r\nGET / HTTP/1.1\r\n\r\n", 1, 0)
        feed(engine, b"HTTP/1.1 200 OK\r\nContent-Length: 50\r\n\r\n", 1, 1)
        feed(engine, b"HTTP/1.1 201 OK\r\nContent-Length: 0\r\n\r\n", 1, 1)
        statuses = [split_record(r)["status"] for r in engine.records[1]]
        heads = [split_record(r)["head"] for r in engine.records[1]]
        self.assertEqual(statuses, [200, 201])
        self.assertEqual(heads, [1, 0])

    def test_chunked_with_extension_and_trailer(self):
        engine = Engine()
        body = b"5;a=b\r\nhello\r\n0\r\nX-Sum: 1\r\n\r\n"
        feed(engine, b"GET / HTTP/1.1\r\n\r\n" * 2, 2, 0)
        feed(engine, b"HTTP/1.1 200 OK\r\nTransfer-Encoding: chunked\r\n\r\n", 2, 1)
        feed(engine, body, 2, 1)
        feed(engine, b"HTTP/1.1 204 OK\r\n\r\n", 2, 1)
        self.assertEqual(len(engine.records[2]), 2)
        self.assertEqual(engine.counters["ERRORS"], 0)

    def test_interim_and_upgrade(self):
        engine = Engine()
        feed(engine, b"GET / HTTP/1.1\r\n\r\n", 3, 0)
        feed(engine, b"HTTP/1.1 100 Continue\r\n\r\nHTTP/1.1 200 OK\r\n\r\n", 3, 1)
        self.assertEqual(len(engine.records[3]), 1)
        feed(engine, b"GET / HTTP/1.1\r\n\r\n", 4, 0)
        feed(engine, b"HTTP/1.1 101 Up\r\n\r\nHTTP/1.1 200 OK\r\n\r\n", 4, 1)
        feed(engine, b"GET / HTTP/1.1\r\n\r\n", 4, 0)
        self.assertNotIn(4, engine.records)
        self.assertEqual(engine.counters["DROPPED"], 0)

    def test_dropped_head_stops_responses(self):
        engine = Engine()
        requests = b"".join(b"GET /%d HTTP/1.1\r\n\r\n" % k for k in range(4))
        feed(engine, requests[:32], 9, 0)
        feed(engine, requests[32:], 9, 0)
        feed(engine, b"HEAD /h HTTP/1.1\r\n\r\n", 9, 0)
        for status in (200, 201, 202, 203):
            feed(engine, b"HTTP/1.1 %d OK\r\nContent-Length: 0\r\n\r\n" % status, 9, 1)
        feed(engine, b"HTTP/1.1 200 OK\r\nContent-Length: 5\r\n\r\n", 9, 1)
        records = [split_record(r) for r in engine.records[9]]
        self.assertEqual([r["status"] for r in records], [200, 201, 202, 203])
        self.assertTrue(all(r["dropped"] for r in records))
        self.assertEqual(engine.counters["DROPPED"], 1)
        self.assertEqual(engine.counters["SKIPPED"], 0)
        self.assertEqual(engine.counters["UNPAIRED"], 0)

    def test_drops_last_until_answered(self):
        engine = Engine()
        get = b"GET / HTTP/1.1\r\n\r\n"
        ok = b"HTTP/1.1 204 OK\r\n\r\n"
        feed(engine, get, 7, 0)
        for _ in range(4):
            feed(engine, get, 7, 0)
        for _ in range(4):
            feed(engine, ok, 7, 1)
        feed(engine, get, 7, 0)
        self.assertEqual(engine.counters["DROPPED"], 2)
        feed(engine, ok, 7, 1)
        feed(engine, ok, 7, 1)
        feed(engine, get, 7, 0)
        feed(engine, ok, 7, 1)
        self.assertEqual(engine.counters["SKIPPED"], 2)
        last = split_record(engine.records[7][-1])
        self.assertEqual(last["dropped"], 0)
        self.assertEqual(len(engine.records[7]), 5)

    def test_unpaired_response(self):
        engine = Engine()
        feed(engine, b"HTTP/1.1 200 OK\r\nContent-Length: 2\r\n\r\nhi", 8, 1)
        self.assertEqual(engine.counters["UNPAIRED"], 1)


class LatencyAndHistogram(unittest.TestCase):
    def latency(self, t_request, t_response):
        engine = Engine()
        exchange(engine, 0, b"GET / HTTP/1.1\r\n\r\n", b"HTTP/1.1 204 OK\r\n\r\n",
                 t_request, t_response)
        record = split_record(engine.records[0][0])
        return record["latency"], record["saturated"]

    def test_saturation_edge(self):
        self.assertEqual(self.latency(0, (1 << 32) - 1), ((1 << 32) - 1, 0))
        self.assertEqual(self.latency(0, 1 << 32), ((1 << 32) - 1, 1))

    def test_time_wraps(self):
        self.assertEqual(self.latency((1 << 48) - 10, 5), (15, 0))

    def test_bins(self):
        self.assertEqual(histogram_bin(0, 10), 0)
        self.assertEqual(histogram_bin(2047, 10), 0)
        self.assertEqual(histogram_bin(2048, 10), 1)
        self.assertEqual(histogram_bin((1 << 25) - 1, 10), 14)
        self.assertEqual(histogram_bin(1 << 25, 10), 15)
        self.assertEqual(histogram_bin((1 << 32) - 1, 0), 15)


class Malformed(unittest.TestCase):
    def test_counts_once_and_ignores_the_rest(self):
        engine = Engine()
        feed(engine, b"GET / HTTP/2.0\r\nGET / HTTP/1.1\r\n\r\n", 6, 0)
        self.assertEqual(engine.counters["ERRORS"], 1)
        feed(engine, b"GET / HTTP/1.1\r\n\r\n", 6, 0)
        self.assertEqual(engine.counters["ERRORS"], 1)
        feed(engine, b"GET / HTTP/1.1\r\n\r\n", 6, 0, open_=True)
        feed(engine, b"HTTP/1.1 204 OK\r\n\r\n", 6, 1)
        self.assertEqual(len(engine.records[6]), 1)

    def test_content_length_rules(self):
        engine = Engine()
        feed(engine, b"GET / HTTP/1.1\r\nContent-Length: 0001 2\r\n\r\n", 1, 0)
        self.assertEqual(engine.connections[1].requests.count, 12)
        feed(engine, b"GET / HTTP/1.1\r\nContent-Length: 1234567890\r\n", 2, 0)
        self.assertEqual(engine.counters["ERRORS"], 1)


class BadInput(unittest.TestCase):
    def test_model_rejects_bad_beats(self):
        engine = Engine()
        with self.assertRaises(ValueError):
            engine.beat(b"x" * 33, 0, 0)
        with self.assertRaises(ValueError):
            engine.beat(b"x", 1024, 0)
        with self.assertRaises(ValueError):
            engine.beat(b"x", 0, 0, time=1 << 48)

    def test_rate_window_check_rejects_a_bad_stream(self):
        run = generate.Run("check", 0)
        flows = [0, 1, 2, 3]
        good = [(flows[k % 4], 0, b"a" * 32, False, False) for k in range(16)]
        run.check_window(good, 0, 16, True)
        bad = list(good)
        bad[5] = (flows[4 % 4], 0, b"a" * 32, False, False)
        with self.assertRaises(AssertionError):
            run.check_window(bad, 0, 16, True)


if __name__ == "__main__":
    unittest.main()
