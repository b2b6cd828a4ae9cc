import contextlib
import io
import os
import unittest

from sbs_model import (
    ADDR_RSP_UNEXPECTED,
    ADDR_RX_LENGTH_ERRORS,
    ADDR_RX_PARITY_ERRORS,
    ADDR_STATUS,
    ADDR_TAG_LIMIT,
    ADDR_VAULT_MAP,
    ID_VALUE,
    MAX_FLITS,
    SIDE_LAST,
    SIDE_PARITY,
    TAGS,
    SbsModel,
    header_flit,
    main,
    parity,
    request_side,
)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def send_packet(model, link, address, length, last=True):
    flits = [header_flit(address)] + [0xD000 + k for k in range(1, length)]
    for index, data in enumerate(flits):
        model.link_flit(link, data, request_side(data, last and index == length - 1))
    return flits


def respond(model, request, length=1, vault=None):
    vault = request.vault if vault is None else vault
    for index in range(length):
        model.vault_response(vault, request.tag, 0xA00 + index, index == length - 1)


class Decode(unittest.TestCase):
    def test_reset_map_uses_bits_10_to_7(self):
        model = SbsModel()
        send_packet(model, 0, 0x0000_0380, 1)
        self.assertEqual(model.requests[0].vault, 7)

    def test_map_shift(self):
        model = SbsModel()
        model.reg_write(ADDR_VAULT_MAP, 12)
        send_packet(model, 1, 0x0000_B000, 2)
        self.assertEqual(model.requests[0].vault, 11)
        self.assertEqual(model.requests[0].tag, 0x20)
        self.assertEqual(len(model.requests[0].flits), 2)

    def test_shift_above_28_is_28(self):
        model = SbsModel()
        model.reg_write(ADDR_VAULT_MAP, 31)
        self.assertEqual(model.reg_read(ADDR_VAULT_MAP), 31)
        send_packet(model, 0, 0xD000_0000, 1)
        self.assertEqual(model.requests[0].vault, 0xD)

    def test_map_write_applies_to_later_packets(self):
        model = SbsModel()
        send_packet(model, 0, 0x0000_0100, 1)
        model.reg_write(ADDR_VAULT_MAP, 8)
        send_packet(model, 0, 0x0000_0100, 1)
        self.assertEqual([r.vault for r in model.requests], [2, 1])

    def test_flits_pass_unchanged(self):
        model = SbsModel()
        flits = send_packet(model, 2, 0x0000_0200, 4)
        self.assertEqual(model.requests[0].flits, flits)
        self.assertEqual(model.requests[0].link, 2)


class Tags(unittest.TestCase):
    def test_tags_in_order_per_link(self):
        model = SbsModel()
        for _ in range(3):
            send_packet(model, 3, 0, 1)
        send_packet(model, 0, 0, 1)
        self.assertEqual([r.tag for r in model.requests], [0x60, 0x61, 0x62, 0x00])

    def test_limit_holds_requests(self):
        model = SbsModel()
        model.reg_write(ADDR_TAG_LIMIT + 4, 2)
        for _ in range(4):
            send_packet(model, 1, 0, 1)
        self.assertEqual(len(model.requests), 2)
        respond(model, model.requests[1])
        self.assertEqual(len(model.requests), 2)
        respond(model, model.requests[0])
        self.assertEqual(len(model.requests), 4)

    def test_lowered_limit_lets_outstanding_complete(self):
        model = SbsModel()
        for _ in range(3):
            send_packet(model, 0, 0, 1)
        model.reg_write(ADDR_TAG_LIMIT, 1)
        send_packet(model, 0, 0, 1)
        self.assertEqual(len(model.requests), 3)
        respond(model, model.requests[0])
        respond(model, model.requests[1])
        self.assertEqual(len(model.requests), 3)
        respond(model, model.requests[2])
        self.assertEqual(len(model.requests), 4)
        self.assertEqual(len(model.responses[0]), 3)

    def test_limit_zero_stops_and_raise_releases(self):
        model = SbsModel()
        model.reg_write(ADDR_TAG_LIMIT + 8, 0)
        send_packet(model, 2, 0, 2)
        self.assertEqual(model.requests, [])
        model.reg_write(ADDR_TAG_LIMIT + 8, 40)
        self.assertEqual(len(model.requests), 1)

    def test_limit_above_32_is_32(self):
        model = SbsModel()
        model.reg_write(ADDR_TAG_LIMIT, 0x3F)
        for _ in range(33):
            send_packet(model, 0, 0, 1)
        self.assertEqual(len(model.requests), 32)
        self.assertEqual(model.requests[-1].tag, 31)

    def test_tags_wrap_after_32(self):
        model = SbsModel()
        for _ in range(32):
            send_packet(model, 0, 0, 1)
        respond(model, model.requests[0])
        send_packet(model, 0, 0, 1)
        self.assertEqual(model.requests[-1].tag, 0)


class Responses(unittest.TestCase):
    def test_out_of_order_responses_leave_in_request_order(self):
        model = SbsModel()
        send_packet(model, 0, 0x000, 1)
        send_packet(model, 0, 0x080, 1)
        first, second = model.requests
        respond(model, second, 2)
        self.assertEqual(model.responses[0], [])
        respond(model, first, 1)
        data = [flit.data for flit in model.responses[0]]
        self.assertEqual(data, [0xA00, 0xA00, 0xA01])
        self.assertEqual([flit.last for flit in model.responses[0]], [True, False, True])

    def test_response_sideband(self):
        model = SbsModel()
        send_packet(model, 1, 0, 1)
        model.vault_response(0, model.requests[0].tag, 0x7, True)
        flit = model.responses[1][0]
        self.assertEqual(flit.side, SIDE_LAST | SIDE_PARITY)

    def test_unexpected_response_counted(self):
        model = SbsModel()
        model.vault_response(4, 0x25, 0, True)
        send_packet(model, 0, 0, 1)
        respond(model, model.requests[0])
        respond(model, model.requests[0])
        self.assertEqual(model.reg_read(ADDR_RSP_UNEXPECTED), 2)
        self.assertEqual(len(model.responses[0]), 1)

    def test_five_flit_response(self):
        model = SbsModel()
        send_packet(model, 0, 0, 1)
        send_packet(model, 0, 0, 1)
        first, second = model.requests
        for index in range(5):
            model.vault_response(3, first.tag, 0x50 + index, index == 4)
        respond(model, second)
        flits = model.responses[0]
        self.assertEqual([f.data for f in flits[:4]], [0x50, 0x51, 0x52, 0x53])
        self.assertEqual([f.last for f in flits[:4]], [False, False, False, True])
        self.assertEqual([f.error for f in flits[:4]], [False, False, False, True])
        self.assertEqual(model.reg_read(ADDR_RSP_UNEXPECTED), 1)
        self.assertEqual(len(flits), 5)
        self.assertFalse(flits[4].error)

    def test_counter_clears_on_write_and_saturates(self):
        model = SbsModel()
        for _ in range(0x10005):
            model.vault_response(0, 0, 0, True)
        self.assertEqual(model.reg_read(ADDR_RSP_UNEXPECTED), 0xFFFF)
        model.reg_write(ADDR_RSP_UNEXPECTED, 0)
        self.assertEqual(model.reg_read(ADDR_RSP_UNEXPECTED), 0)


def send_to(model, link, vault, length=1):
    """sends a packet of LINK to VAULT (reset map) and returns its vault request"""
    send_packet(model, link, vault << 7, length)
    return model.requests[-1]


def cut(model, link, vault):
    """a request of LINK that VAULT answers with 4 flits without last, so that the port cuts it"""
    request = send_to(model, link, vault)
    for index in range(MAX_FLITS):
        model.vault_response(vault, request.tag, 0xC00 + index, False)
    return request


def answered(model, link):
    """the link's response flits, split into responses at each last flag"""
    responses, current = [], []
    for flit in model.responses[link]:
        current.append(flit)
        if flit.last:
            responses.append(current)
            current = []
    return responses


class CutResponses(unittest.TestCase):
    """release 1.2: the tail of a cut response is dropped at its vault port whenever it comes"""

    def check_cut(self, flits):
        self.assertEqual([f.data for f in flits], [0xC00, 0xC01, 0xC02, 0xC03])
        self.assertEqual([(f.last, f.error) for f in flits], [(False, False)] * 3 + [(True, True)])

    def further(self, model, link, count, vaults=range(8)):
        """COUNT requests of LINK answered by VAULTS at once, each with 1 flit"""
        sent = []
        for index in range(count):
            request = send_to(model, link, vaults[index % len(vaults)])
            respond(model, request)
            sent.append(request)
        return sent

    def test_tail_after_the_tag_comes_round_is_dropped(self):
        # R25: the tail comes after 31 further requests, while a new request holds the tag at vault 13
        for tail_lasts in ([False, True], [False, False], [True]):
            with self.subTest(tail=tail_lasts):
                model = SbsModel()
                first = cut(model, 0, 9)
                self.further(model, 0, TAGS - 1)
                holder = send_to(model, 0, 13, 2)
                self.assertEqual(holder.tag, first.tag)
                for index, last in enumerate(tail_lasts):
                    model.vault_response(9, first.tag, 0xE00 + index, last)
                respond(model, holder, 3, vault=13)
                responses = answered(model, 0)
                self.assertEqual(len(responses), TAGS + 1)
                self.check_cut(responses[0])
                self.assertEqual([f.data for f in responses[-1]], [0xA00, 0xA01, 0xA02])
                self.assertEqual([(f.last, f.error) for f in responses[-1]],
                                 [(False, False), (False, False), (True, False)])
                self.assertEqual(model.reg_read(ADDR_RSP_UNEXPECTED), len(tail_lasts))

    def test_tail_with_last_ends_the_drop_on_its_vault(self):
        # the new request that holds the tag is answered by the cutting vault itself, after the tail
        model = SbsModel()
        first = cut(model, 1, 9)
        self.further(model, 1, TAGS - 1)
        holder = send_to(model, 1, 9)
        model.vault_response(9, first.tag, 0xE00, False)
        model.vault_response(9, first.tag, 0xE01, True)
        respond(model, holder, 2)
        responses = answered(model, 1)
        self.assertEqual([f.data for f in responses[-1]], [0xA00, 0xA01])
        self.assertEqual(model.reg_read(ADDR_RSP_UNEXPECTED), 2)

    def test_tail_right_behind_is_dropped_once_each(self):
        model = SbsModel()
        request = send_to(model, 2, 4)
        for index in range(7):
            model.vault_response(4, request.tag, 0xB0 + index, index == 6)
        self.assertEqual(model.reg_read(ADDR_RSP_UNEXPECTED), 3)
        self.assertEqual(len(model.responses[2]), 4)

    def test_tail_never_sent_stops_nothing(self):
        # R21, R23: the tag comes round twice on other vaults, then the cutting vault answers another tag
        model = SbsModel()
        first = cut(model, 0, 9)
        later = self.further(model, 0, 2 * TAGS)
        self.assertEqual(sum(r.tag == first.tag for r in later), 2)
        following = send_to(model, 0, 9)
        self.assertNotEqual(following.tag, first.tag)
        respond(model, following, 2)
        responses = answered(model, 0)
        self.assertEqual(len(responses), 2 * TAGS + 2)
        self.assertEqual([f.data for f in responses[-1]], [0xA00, 0xA01])
        self.assertEqual(model.reg_read(ADDR_RSP_UNEXPECTED), 0)

    def test_same_tag_number_of_another_link_ends_the_drop(self):
        model = SbsModel()
        first = cut(model, 2, 11)
        other = send_to(model, 3, 11)
        self.assertEqual(other.tag & 0x1F, first.tag & 0x1F)
        respond(model, other)
        self.assertEqual(len(model.responses[3]), 1)
        self.assertEqual(model.reg_read(ADDR_RSP_UNEXPECTED), 0)

    def test_abandoned_tail_then_same_tag_on_same_vault_is_dropped(self):
        # the weakness that the interface states: the response is taken for the tail, and the link waits
        model = SbsModel()
        first = cut(model, 0, 9)
        self.further(model, 0, TAGS - 1)
        holder = send_to(model, 0, 9)
        self.assertEqual(holder.tag, first.tag)
        respond(model, holder, 2)
        self.assertEqual(len(answered(model, 0)), TAGS)
        self.assertEqual(model.reg_read(ADDR_RSP_UNEXPECTED), 2)
        self.assertEqual(model.outstanding(0), 1)

    def test_drop_goes_on_through_a_link_reset(self):
        # R22: the tail comes after the link reset and after a new request holds the tag
        model = SbsModel()
        first = cut(model, 1, 10)
        model.link_reset()
        self.further(model, 1, TAGS - 1)
        holder = send_to(model, 1, 13)
        self.assertEqual(holder.tag, first.tag)
        model.vault_response(10, first.tag, 0xE00, False)
        model.vault_response(10, first.tag, 0xE01, True)
        respond(model, holder, 1, vault=13)
        responses = answered(model, 1)
        self.assertEqual([f.data for f in responses[-1]], [0xA00])
        self.assertEqual(len(responses), TAGS + 1)
        self.assertEqual(model.reg_read(ADDR_RSP_UNEXPECTED), 2)

    def test_core_reset_ends_the_drop(self):
        model = SbsModel()
        first = cut(model, 0, 9)
        model.core_reset()
        request = send_to(model, 0, 9)
        self.assertEqual(request.tag, first.tag)
        respond(model, request, 2)
        self.assertEqual([f.data for f in answered(model, 0)[-1]], [0xA00, 0xA01])
        self.assertEqual(model.reg_read(ADDR_RSP_UNEXPECTED), 0)

    def test_flit_of_another_tag_is_taken_and_ends_the_drop(self):
        model = SbsModel()
        first = cut(model, 0, 5)
        other = send_to(model, 0, 5)
        model.vault_response(5, other.tag, 0x77, True)
        model.vault_response(5, first.tag, 0x78, True)
        self.assertEqual(answered(model, 0)[-1][0].data, 0x77)
        self.assertEqual(model.reg_read(ADDR_RSP_UNEXPECTED), 1)


class RequestErrors(unittest.TestCase):
    def test_parity_error_counted_and_passed(self):
        model = SbsModel()
        data = header_flit(0x80)
        model.link_flit(0, data, SIDE_LAST | (0 if parity(data) else SIDE_PARITY))
        self.assertEqual(model.reg_read(ADDR_RX_PARITY_ERRORS), 1)
        self.assertEqual(model.requests[0].flits, [data])

    def send_bad(self, model, link, address, length):
        """a packet of LENGTH flits, each with its parity bit inverted, last on the final flit"""
        flits = [header_flit(address)] + [0xD000 + k for k in range(1, length)]
        for index, data in enumerate(flits):
            model.link_flit(link, data, request_side(data, index == length - 1) ^ SIDE_PARITY)

    def test_parity_of_a_waiting_header_and_the_flit_behind_it(self):
        # a header that waits for a tag sits in the output register and the flit behind it in the register
        # behind that; both are checked, the third flit when the header moves
        model = SbsModel()
        model.reg_write(ADDR_TAG_LIMIT, 0)
        self.send_bad(model, 0, 0x80, 3)
        self.assertEqual(model.reg_read(ADDR_RX_PARITY_ERRORS), 2)
        model.reg_write(ADDR_TAG_LIMIT, 32)
        self.assertEqual(model.reg_read(ADDR_RX_PARITY_ERRORS), 3)
        self.assertEqual(len(model.requests), 1)

    def test_parity_counted_with_the_waiting_header_before_a_core_reset(self):
        # four single-flit packets with bad parity wait for a tag: the two oldest are counted, and the
        # core reset that drops all four leaves the count as it is
        model = SbsModel()
        model.reg_write(ADDR_TAG_LIMIT + 4, 0)
        for _ in range(4):
            self.send_bad(model, 1, 0, 1)
        self.assertEqual(model.reg_read(ADDR_RX_PARITY_ERRORS), 2)
        model.core_reset()
        self.assertEqual(model.reg_read(ADDR_RX_PARITY_ERRORS), 2)
        self.assertEqual(model.requests, [])

    def test_length_cut_counted_at_the_load_of_the_4th_flit(self):
        # a 6-flit packet is cut at its 4th flit, which stays behind the two loaded flits while the header
        # waits for a tag; a core reset or a link reset drops it uncounted
        for reset in ("core_reset", "link_reset", None):
            with self.subTest(reset=reset):
                model = SbsModel()
                model.reg_write(ADDR_TAG_LIMIT + 8, 0)
                send_packet(model, 2, 0x100, 6)
                self.assertEqual(model.reg_read(ADDR_RX_LENGTH_ERRORS), 0)
                if reset is not None:
                    getattr(model, reset)()
                model.reg_write(ADDR_TAG_LIMIT + 8, 32)
                expected = 0 if reset is not None else 1
                self.assertEqual(model.reg_read(ADDR_RX_LENGTH_ERRORS), expected)
                self.assertEqual(len(model.requests), expected)

    def test_dropped_flits_not_counted(self):
        model = SbsModel()
        bad = header_flit(0x80)
        bad_side = 0 if parity(bad) else SIDE_PARITY
        send_packet(model, 0, 0x100, 4, last=False)
        model.link_flit(0, bad, bad_side | SIDE_LAST)
        self.assertEqual(model.reg_read(ADDR_RX_PARITY_ERRORS), 0)
        model.reg_write(ADDR_TAG_LIMIT + 4, 0)
        for _ in range(16):
            send_packet(model, 1, 0, 1)
        model.link_flit(1, bad, bad_side | SIDE_LAST)
        model.link_reset()
        self.assertEqual(model.reg_read(ADDR_RX_PARITY_ERRORS), 0)
        model.reg_write(ADDR_TAG_LIMIT + 8, 0)
        send_packet(model, 2, 0, 1)
        send_packet(model, 2, 0, 1)
        model.link_flit(2, bad, bad_side | SIDE_LAST)
        model.core_reset()
        self.assertEqual(model.reg_read(ADDR_RX_PARITY_ERRORS), 0)

    def test_good_parity_not_counted(self):
        model = SbsModel()
        send_packet(model, 3, 0x12345, 4)
        self.assertEqual(model.reg_read(ADDR_RX_PARITY_ERRORS), 0)

    def test_length_error_ends_at_four_and_drops_tail(self):
        model = SbsModel()
        send_packet(model, 0, 0x100, 6)
        send_packet(model, 0, 0x180, 1)
        self.assertEqual(model.reg_read(ADDR_RX_LENGTH_ERRORS), 1)
        self.assertEqual([len(r.flits) for r in model.requests], [4, 1])
        self.assertEqual([r.vault for r in model.requests], [2, 3])

    def test_long_packet_gets_one_response(self):
        model = SbsModel()
        send_packet(model, 1, 0, 5)
        respond(model, model.requests[0])
        self.assertEqual(len(model.responses[1]), 1)
        self.assertEqual(model.links[1].unanswered, 0)

    def test_overflow_sets_status(self):
        model = SbsModel()
        model.reg_write(ADDR_TAG_LIMIT + 12, 0)
        for _ in range(17):
            send_packet(model, 3, 0, 1)
        self.assertEqual(model.reg_read(ADDR_STATUS) & 0xF, 0x8)
        model.link_reset()
        self.assertEqual(model.reg_read(ADDR_STATUS) & 0xF, 0)


class CoreReset(unittest.TestCase):
    def test_errored_responses_for_unanswered_requests(self):
        model = SbsModel()
        model.reg_write(ADDR_TAG_LIMIT, 2)
        for _ in range(3):
            send_packet(model, 0, 0, 1)
        respond(model, model.requests[0])
        model.core_reset()
        flits = model.responses[0]
        self.assertEqual(len(flits), 3)
        self.assertFalse(flits[0].error)
        for flit in flits[1:]:
            self.assertEqual((flit.data, flit.last, flit.error), (0, True, True))

    def test_partial_response_completed(self):
        model = SbsModel()
        send_packet(model, 2, 0, 1)
        request = model.requests[0]
        model.vault_response(5, request.tag, 0x11, False)
        model.core_reset()
        flits = model.responses[2]
        self.assertEqual([(f.last, f.error) for f in flits], [(False, False), (True, True)])

    def test_open_packet_tail_dropped(self):
        model = SbsModel()
        send_packet(model, 1, 0x80, 3, last=False)
        model.core_reset()
        model.link_flit(1, 0xEE, request_side(0xEE, True))
        send_packet(model, 1, 0x100, 1)
        self.assertEqual(len(model.requests), 1)
        self.assertEqual(model.requests[0].vault, 2)
        self.assertEqual(len(model.responses[1]), 1)
        self.assertTrue(model.responses[1][0].error)

    def test_open_long_packet_dropped_to_last_flag(self):
        model = SbsModel()
        send_packet(model, 0, 0x80, 4, last=False)
        model.core_reset()
        model.link_flit(0, 0xEE, request_side(0xEE, False))
        model.link_flit(0, 0xEF, request_side(0xEF, True))
        send_packet(model, 0, 0x100, 1)
        self.assertEqual([len(r.flits) for r in model.requests], [4, 1])
        self.assertEqual(model.requests[-1].tag, 0)

    def test_registers_kept_and_tags_restart(self):
        model = SbsModel()
        model.reg_write(ADDR_VAULT_MAP, 9)
        send_packet(model, 0, 0, 1)
        model.core_reset()
        send_packet(model, 0, 0x600, 1)
        self.assertEqual(model.reg_read(ADDR_VAULT_MAP), 9)
        self.assertEqual(model.requests[-1].vault, 3)
        self.assertEqual(model.requests[-1].tag, 0)

    def test_flits_during_reset_kept(self):
        model = SbsModel()
        model.core_reset_begin()
        send_packet(model, 3, 0x80, 2)
        self.assertEqual(model.requests, [])
        self.assertEqual(model.reg_read(ADDR_STATUS) >> 8, 1)
        model.core_reset_end()
        self.assertEqual(len(model.requests), 1)

    def test_stale_response_after_reset_is_unexpected(self):
        model = SbsModel()
        send_packet(model, 0, 0, 1)
        model.core_reset()
        model.vault_response(0, 0, 0, True)
        self.assertEqual(model.reg_read(ADDR_RSP_UNEXPECTED), 1)

    def test_each_core_reset_flushes(self):
        model = SbsModel()
        model.core_reset_begin()
        send_packet(model, 0, 0x80, 2)
        model.core_reset_end()
        model.core_reset()
        send_packet(model, 0, 0x100, 1)
        self.assertEqual([(r.vault, r.tag, len(r.flits)) for r in model.requests], [(1, 0, 2), (2, 0, 1)])
        self.assertEqual([(f.last, f.error) for f in model.responses[0]], [(True, True)])

    def test_flush_drops_tail_past_fourth_flit(self):
        model = SbsModel()
        flits = [header_flit(0x80)] + [0xD000 + k for k in range(1, 6)]
        for data in flits[:2]:
            model.link_flit(2, data, request_side(data, False))
        model.core_reset()
        for index, data in enumerate(flits[2:], 2):
            model.link_flit(2, data, request_side(data, index == 5))
        send_packet(model, 2, 0x100, 1)
        self.assertEqual([(r.vault, len(r.flits)) for r in model.requests], [(2, 1)])
        respond(model, model.requests[0])
        self.assertEqual([f.error for f in model.responses[2]], [True, False])

    def test_long_packet_answered_once_after_core_reset(self):
        model = SbsModel()
        send_packet(model, 3, 0x80, 6)
        model.core_reset()
        self.assertEqual([(f.last, f.error) for f in model.responses[3]], [(True, True)])
        self.assertEqual(model.links[3].unanswered, 0)

    def test_vault_response_during_reset_rejected(self):
        model = SbsModel()
        model.core_reset_begin()
        with self.assertRaises(ValueError):
            model.vault_response(0, 0, 0, True)


class LinkReset(unittest.TestCase):
    def test_owed_responses_discarded(self):
        model = SbsModel()
        send_packet(model, 1, 0, 1)
        send_packet(model, 1, 0, 1)
        model.link_reset()
        send_packet(model, 1, 0, 1)
        old, _, new = model.requests
        respond(model, new)
        respond(model, old, 2)
        self.assertEqual(model.responses[1], [])
        respond(model, model.requests[1])
        self.assertEqual(len(model.responses[1]), 1)
        self.assertEqual(model.responses[1][0].data, 0xA00)
        self.assertEqual(new.tag, 0x22)

    def test_partly_sent_response_discarded(self):
        model = SbsModel()
        send_packet(model, 0, 0, 1)
        request = model.requests[0]
        model.vault_response(0, request.tag, 1, False)
        model.link_reset()
        model.vault_response(0, request.tag, 2, True)
        self.assertEqual(len(model.responses[0]), 1)
        self.assertEqual(model.outstanding(0), 0)

    def test_waiting_and_open_packets_dropped(self):
        model = SbsModel()
        model.reg_write(ADDR_TAG_LIMIT + 4, 0)
        send_packet(model, 1, 0, 1)
        send_packet(model, 1, 0, 2, last=False)
        model.link_reset()
        model.reg_write(ADDR_TAG_LIMIT + 4, 32)
        self.assertEqual(model.requests, [])
        send_packet(model, 1, 0x80, 1)
        self.assertEqual(len(model.requests), 1)

    def test_cut_packet_not_followed_by_tail_drop(self):
        model = SbsModel()
        send_packet(model, 0, 0x80, 4, last=False)
        model.link_reset()
        send_packet(model, 0, 0x100, 1)
        old, new = model.requests
        self.assertEqual([(r.vault, len(r.flits)) for r in (old, new)], [(1, 4), (2, 1)])
        respond(model, old)
        respond(model, new)
        self.assertEqual([f.data for f in model.responses[0]], [0xA00])

    def test_no_flits_during_link_reset(self):
        model = SbsModel()
        model.link_reset_begin()
        with self.assertRaises(ValueError):
            send_packet(model, 0, 0, 1)
        self.assertEqual(model.reg_read(ADDR_STATUS) & 0xF0, 0)
        model.link_reset_end()
        self.assertEqual(model.reg_read(ADDR_STATUS) & 0xF0, 0xF0)


class Registers(unittest.TestCase):
    def test_reset_values(self):
        model = SbsModel()
        self.assertEqual(model.reg_read(0x0), ID_VALUE)
        self.assertEqual(model.reg_read(ADDR_VAULT_MAP), 7)
        self.assertEqual(model.reg_read(ADDR_STATUS), 0xF0)
        for link in range(4):
            self.assertEqual(model.reg_read(ADDR_TAG_LIMIT + 4 * link), 32)

    def test_unmapped_and_read_only(self):
        model = SbsModel()
        model.reg_write(0x0, 1)
        model.reg_write(0x100, 5)
        self.assertEqual(model.reg_read(0x0), ID_VALUE)
        self.assertEqual(model.reg_read(0x100), 0)
        self.assertEqual(model.reg_read(ADDR_VAULT_MAP | 3), 7)

    def test_register_reset_restores_map_and_limits(self):
        model = SbsModel()
        model.reg_write(ADDR_VAULT_MAP, 20)
        model.reg_write(ADDR_TAG_LIMIT, 0)
        send_packet(model, 0, 0x380, 1)
        model.reg_reset()
        self.assertEqual(model.reg_read(ADDR_VAULT_MAP), 7)
        self.assertEqual(len(model.requests), 1)
        self.assertEqual(model.requests[0].vault, 7)


class Traces(unittest.TestCase):
    def run_case(self, name):
        path = os.path.join(CASES, name)
        model = SbsModel()
        with open(path) as trace:
            reads = model.run_trace(trace)
        return model, reads

    def test_core_reset_trace(self):
        model, reads = self.run_case("core_reset_mid_traffic.trace")
        self.assertEqual([(r.vault, r.tag) for r in model.requests],
                         [(1, 0x00), (2, 0x01), (1, 0x20), (4, 0x00)])
        self.assertEqual([flit.error for flit in model.responses[0]], [False, True])
        self.assertEqual([flit.error for flit in model.responses[1]], [True])
        self.assertEqual(reads, [(0x0008, 0x0F0), (0x0028, 1)])

    def test_bad_trace_line_fails(self):
        model = SbsModel()
        with self.assertRaises(ValueError):
            model.run_trace(["packet 0 0x80\n"])
        with self.assertRaises(ValueError):
            model.run_trace(["jump 1\n"])

    def test_command_line(self):
        path = os.path.join(CASES, "core_reset_mid_traffic.trace")
        out = io.StringIO()
        with contextlib.redirect_stdout(out):
            self.assertEqual(main([path]), 0)
        self.assertIn("request vault 4 tag 0x00 flits 1", out.getvalue())


if __name__ == "__main__":
    unittest.main()
