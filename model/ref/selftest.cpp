#include "case_file.hpp"
#include "codes.hpp"
#include "model.hpp"

#include <cstdio>
#include <functional>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

using namespace kc;

namespace {

int passed = 0, failed = 0;

void check(bool condition, const std::string& name)
{
    if (condition) {
        ++passed;
    } else {
        ++failed;
        std::printf("FAIL %s\n", name.c_str());
    }
}

std::string hex_bytes(const std::vector<uint8_t>& bytes)
{
    std::string text;
    char pair[3];
    for (uint8_t byte : bytes) {
        std::snprintf(pair, sizeof pair, "%02x", byte);
        text += pair;
    }
    return text;
}

Case parse_text(const std::string& text)
{
    std::istringstream in(text);
    return parse_case(in, "selftest");
}

bool has_failure(const Result& result, const std::string& words)
{
    for (auto& failure : result.failures)
        if (failure.find(words) != std::string::npos)
            return true;
    return false;
}

bool parse_fails(const std::string& text, const std::string& words)
{
    try {
        Case input = parse_text(text);
        simulate(input);
    } catch (const CaseError& error) {
        return std::string(error.what()).find(words) != std::string::npos;
    }
    return false;
}

// Back-to-back packets on all twelve links with uniform latency, as the generator writes them.
Case full_input(long crossings, int comma_interval, long symbol_ticks = TICKS_PER_SYMBOL, long latency = 481)
{
    Case input;
    input.crossings = crossings;
    input.comma_interval = comma_interval;
    input.commands.push_back({300, Command::Sync, false, 0});
    input.commands.push_back({320, Command::OrbitReset, false, 0});
    std::mt19937 random(7);
    for (int link = 0; link < LINKS; ++link) {
        for (long symbol = 0; symbol * symbol_ticks < crossings * TICKS_PER_CROSSING; symbol += 5) {
            long end = ((symbol + 5) * symbol_ticks - 1) / TICKS_PER_CROSSING;
            long crossing = std::max(0L, end - long(random() % latency));
            long bx = crossing < 300 ? crossing : (crossing - 300) % input.orbit_len;
            LinkItem item;
            item.bx = int(bx);
            item.column = int(random() % 128);
            item.row = int(random() % 64);
            item.hitmap = 1 + int(random() % 255);
            input.links[link].push_back(item);
        }
    }
    return input;
}

const FrameLine* find_frame(const Result& result, int lane, long first)
{
    for (auto& line : result.frames)
        if (line.lane == lane && line.first == first && line.kind != "?")
            return &line;
    return nullptr;
}

// Marks block of a frame, one hex digit per crossing, or zeros when the frame has none.
std::string frame_marks(const Result& result, int lane, long first)
{
    const FrameLine* line = find_frame(result, lane, first);
    if (!line)
        return "missing";
    std::string bytes = hex_bytes(line->bytes);
    return (line->bytes[0] & 0x80) ? bytes.substr(bytes.size() - 20, 16) : std::string(16, '0');
}

// Runs the case and keeps its packet log.
Result simulate_logged(const std::string& text, std::string& log)
{
    Options options;
    std::ostringstream stream;
    options.packet_log = &stream;
    Result result = simulate(parse_text(text), options);
    log = stream.str();
    return result;
}

// Lines of the packet log that contain every one of the words.
std::vector<std::string> log_lines(const std::string& log, const std::vector<std::string>& words)
{
    std::vector<std::string> found;
    std::istringstream lines(log);
    std::string line;
    while (std::getline(lines, line)) {
        bool all = true;
        for (auto& word : words)
            all = all && line.find(word) != std::string::npos;
        if (all)
            found.push_back(line);
    }
    return found;
}

}

int main()
{
    // CRC-7 by hand: x^7 = x^3 + 1, x^8 = x^4 + x, x^11 = x^4 + x^3 + 1
    check(crc7(0, 33) == 0x00, "crc7 of zero");
    check(crc7(1, 33) == 0x09, "crc7 of 1");
    check(crc7(2, 33) == 0x12, "crc7 of 2");
    check(crc7(0x10, 33) == 0x19, "crc7 of 0x10");
    check(crc7(0x10, 8) == 0x19, "crc7 of the SYNC command field");

    // CRC-16/CCITT-FALSE
    const uint8_t digits[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    const uint8_t letter[] = {'A'};
    check(crc16(digits, 9) == 0x29b1, "crc16 check value");
    check(crc16(letter, 1) == 0xb915, "crc16 of A");
    check(crc16(nullptr, 0) == 0xffff, "crc16 of nothing");

    // GRAY
    check(gray_encode(1) == 1 && gray_encode(2) == 3 && gray_encode(3) == 2 && gray_encode(4) == 6,
          "gray encode");
    check(gray_decode(0x800) == 0xfff && gray_decode(0x7) == 5, "gray decode");
    bool round_trip = true;
    for (uint16_t value = 0; value < 4096; ++value)
        round_trip &= gray_decode(gray_encode(value)) == value &&
                      __builtin_popcount(gray_encode(value) ^ gray_encode(uint16_t((value + 1) & 4095))) == 1;
    check(round_trip, "gray round trip and one bit per step");

    // ONE-PACKET FRAME
    {
        std::array<std::vector<uint32_t>, FRAME_CROSSINGS> records;
        std::array<int, FRAME_CROSSINGS> marks{};
        uint32_t record = make_record(1, 5, 6, 0x81);
        check(record == 0x214681, "record layout");
        records[3].push_back((record << 1) | 1);
        std::vector<uint8_t> expect = {0x21, 0x23, 0x45, 0x67, 0x42, 0x8d, 0x03,
                                       0x00, 0x01, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00};
        uint16_t crc = crc16(expect.data(), expect.size());
        expect.push_back(uint8_t(crc >> 8));
        expect.push_back(uint8_t(crc));
        check(frame_bytes(2, false, 0x123, 0x4567, records, marks) == expect, "one-packet frame bytes");
    }

    // ESCAPE AND MARKS
    {
        std::array<std::vector<uint32_t>, FRAME_CROSSINGS> records;
        std::array<int, FRAME_CROSSINGS> marks{};
        for (int i = 0; i < 15; ++i)
            records[0].push_back(0x000002);
        marks[1] = 0x9;
        marks[15] = 0x2;
        std::vector<uint8_t> bytes = frame_bytes(0, true, 0xabc, 0x0001, records, marks);
        std::vector<uint8_t> head = {0xca, 0xbc, 0x00, 0x01};
        check(std::vector<uint8_t>(bytes.begin(), bytes.begin() + 4) == head, "header with M and D");
        size_t counts = 4 + 45;
        check(bytes[counts] == 0xf0 && bytes[counts + 7] == 0x00, "escape nibble");
        check(bytes[counts + 8] == 0x00 && bytes[counts + 9] == 0x0f, "escape count");
        check(bytes[counts + 10] == 0x09 && bytes[counts + 17] == 0x02, "marks block");
        check(bytes.size() == 4 + 45 + 8 + 2 + 8 + 2, "frame length with escape and marks");
    }

    // ISOLATION ACROSS ASIC EDGES
    {
        auto edge = isolation({make_record(0, 127, 5, 1), make_record(1, 0, 6, 1)});
        check(!edge[0] && !edge[1], "diagonal neighbours across the ASIC 0/1 edge");
        auto apart = isolation({make_record(0, 127, 5, 1), make_record(1, 1, 5, 1)});
        check(apart[0] && apart[1], "two columns apart across the edge");
        auto right = isolation({make_record(1, 127, 40, 1), make_record(2, 0, 40, 1)});
        check(!right[0] && !right[1], "neighbours across the ASIC 1/2 edge");
        auto same = isolation({make_record(2, 3, 3, 1), make_record(2, 3, 3, 2)});
        check(same[0] && same[1], "one super-pixel twice is no neighbour of itself");
        auto rows = isolation({make_record(0, 10, 63, 1), make_record(0, 10, 0, 1)});
        check(rows[0] && rows[1], "rows do not wrap");
    }

    // AGE RULE AT THE ORBIT WRAP
    {
        long offset = 0;
        check(age_rule(5, 3560, 3564, &offset) == 0 && offset == -9, "past across the wrap");
        check(age_rule(3560, 10, 3564, &offset) == 1 && offset == 14, "future across the wrap");
        check(age_rule(3560, 12, 3564, &offset) == 1 && offset == 16, "future at the early limit");
        check(age_rule(3560, 13, 3564, &offset) == 2, "early one past the limit");
        check(age_rule(2000, 977, 3564, &offset) == 0 && offset == -1023, "age 1023 is past");
        check(age_rule(2000, 976, 3564, &offset) == 3, "age 1024 is late");
        check(age_rule(0, 1782, 3564, &offset) == 2, "half an orbit ahead is early");
        check(age_rule(0, 1783, 3564, &offset) == 3, "just over half an orbit ahead is late");
        check(age_rule(2047, 0, 2048, &offset) == 1 && offset == 1, "next crossing across the shortest wrap");
        check(age_rule(0, 2047, 2048, &offset) == 0 && offset == -1, "last crossing across the shortest wrap");
    }

    // LATENESS AT THE READOUT POINTER
    check(pointer_rule(1000, 1000) == 1, "crossing at the pointer is late");
    check(pointer_rule(999, 1000) == 1, "crossing behind the pointer is late");
    check(pointer_rule(1001, 1000) == 0, "crossing after the pointer is accepted");
    check(pointer_rule(2023, 1000) == 0, "1023 ahead is accepted");
    check(pointer_rule(2024, 1000) == 2, "1024 ahead overruns");
    check(pointer_rule(4100, 4090) == 0, "pointer rule across the count wrap");

    // ONE PACKET THROUGH THE MODEL
    {
        // Packet ends in crossing 1004, arrives in 1012 with bx 712 - 196 = 516, so crossing 816.
        Case input = parse_text("crossings 2000\nc 300 sync\nc 320 orbit_reset\n"
                                "i 0 1200\np 0 516 10 20 3\ni 1 1200\np 1 516 0 21 5\n");
        Result result = simulate(input);
        const FrameLine* line = find_frame(result, 0, 816);
        std::vector<uint8_t> expect = {0x02, 0x04, 0x00, 0x00, 0x05, 0x28, 0x07, 0x40, 0x2a, 0x0b,
                                       0x20, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00};
        uint16_t crc = crc16(expect.data(), expect.size());
        expect.push_back(uint8_t(crc >> 8));
        expect.push_back(uint8_t(crc));
        check(line && line->kind == "=" && line->bytes == expect, "two isolated packets in one frame");
        check(frame_marks(result, 0, 784) == "7777777777777777", "power-up mark goes on past sync + 480");
        check(frame_marks(result, 0, 800) == "7777770000000000", "power-up mark ends at sync + 506");
        check(result.failures.empty(), "no failure on a quiet case");
    }

    // LATENESS THROUGH THE MODEL
    {
        // All three arrive in crossing 1012 (now_bx 712); the pointer stands at 436 then.
        // Age 570 is clear of the edge, age 576 sits on it, age 582 is clearly late.
        std::string text = "crossings 3000\nc 300 sync\nc 320 orbit_reset\n"
                           "i 0 1200\np 0 142 1 1 1\n"
                           "i 1 1200\np 1 136 1 1 1\n"
                           "i 2 1200\np 2 130 1 1 1\n";
        Result result = simulate(parse_text(text));
        const FrameLine* line = find_frame(result, 0, 432);
        std::string bytes = line ? hex_bytes(line->bytes) : "";
        bool listed = false;
        if (line)
            for (auto& note : line->notes)
                if (note == "R 436 408203")
                    listed = true;
        check(bytes.find("008203") == 8, "age 570 is read out in crossing 442");
        check(bytes.find("808203") == std::string::npos, "age 582 is dropped as late");
        check(listed && line->kind == "r", "age 576 is don't care");
    }

    // READOUT INTERLOCK
    {
        // Links 0 and 3 put a packet into crossing 437 at issue 1012, one ahead of the pointer.
        // Its write holds the read of 437 to the second cycle of 1014, so in lane 0 crossing 438
        // is still ahead of the pointer at issue 1014, and in lane 1 it is behind it at 1015.
        // Link 7 sends the packet of link 1 into a lane without the insert.
        std::string text = "crossings 3000\nc 300 sync\nc 320 orbit_reset\n"
                           "i 0 1200\np 0 137 1 1 1\ni 1 1203\np 1 138 1 3 1\n"
                           "i 3 1200\np 3 137 1 1 1\ni 4 1204\np 4 138 1 3 1\n"
                           "i 7 1203\np 7 138 1 3 1\n";
        std::string log;
        Result result = simulate_logged(text, log);
        std::map<int, std::string> fates;
        std::istringstream lines(log);
        std::string line;
        while (std::getline(lines, line)) {
            std::istringstream words(line);
            std::string word, lane, link, seq, arrival, issue, bx, record, fate, crossing;
            words >> word >> lane >> word >> link >> word >> seq >> word >> arrival >> word >> issue >> word >> bx
                >> word >> record >> fate;
            std::string rest;
            std::getline(words, rest);
            fates[std::stoi(link)] = issue + " " + fate + rest;
        }
        check(fates[0].rfind("1012 accepted crossing 437", 0) == 0 && fates[3].rfind("1012 accepted crossing 437", 0) == 0,
              "insert one ahead of the pointer at issue 1012");
        check(fates[1].rfind("1014 accepted crossing 438", 0) == 0,
              "insert of issue n holds the read of its bucket through crossing n + 1");
        check(fates[4].rfind("1015 sorter_late", 0) == 0, "insert of issue n lets its bucket be read in crossing n + 2");
        check(fates[7].rfind("1014 sorter_late", 0) == 0, "without an insert the bucket is read in time");
        check(result.failures.empty(), "no failure around the interlock");
    }

    // POINTER BOUNDS IN THE DON'T-CARE RULE
    {
        // Packets of lane 2 near the readout edge, each about one crossing behind the last.
        // Issued a crossing earlier, each accepted packet would hold the pointer for the next,
        // so the packet of crossing 838 at issue 1417 is late here and could be accepted.
        std::string text = "crossings 2000\nc 300 sync\nc 320 orbit_reset\n"
                           "i 6 1660\np 6 521 78 34 162\ni 6 2\np 6 526 124 32 162\ni 6 2\np 6 531 75 44 3\n"
                           "i 6 2\np 6 536 17 60 134\ni 6 3\np 6 541 6 7 80\n"
                           "i 7 1662\np 7 522 62 6 220\ni 7 2\np 7 527 73 49 225\ni 7 3\np 7 532 21 23 209\n"
                           "i 7 2\np 7 537 30 50 137\n"
                           "i 8 1665\np 8 523 55 60 187\ni 8 2\np 8 528 100 62 66\ni 8 2\np 8 533 46 15 93\n"
                           "i 8 2\np 8 538 68 22 243\n";
        std::string log;
        simulate_logged(text, log);
        std::vector<std::string> lines = log_lines(log, {"link 8 seq 3 "});
        std::string found = lines.empty() ? "" : lines.back();
        check(found.find("issue 1417 bx 538") != std::string::npos && found.find("sorter_late") != std::string::npos,
              "chained packet is late at its own issue");
        check(found.find("dont_care") != std::string::npos, "chained packet is don't care through the pointer bounds");
    }

    // DEAD LINK AND RECOVERY SYNC
    {
        // Last good arrival 1012, so the mark starts at 523. The link returns in 1505; the in-step
        // sync of 2348 comes before it can be aligned, and the one of 47404 ends the mark at 47910.
        Case input = parse_text("orbit_len 2048\ncrossings 48800\nc 300 sync\nc 320 orbit_reset\nc 2348 sync\n"
                                "c 47404 sync\nc 1000 sync bad\ni 0 1200\np 0 500 10 20 3\nd 0 600\n");
        Result result = simulate(input);
        const FrameLine* start = find_frame(result, 0, 512);
        const FrameLine* inside = find_frame(result, 0, 2912);
        const FrameLine* end = find_frame(result, 0, 47904);
        const FrameLine* after = find_frame(result, 0, 47920);
        check(start && start->kind == "m" && start->bytes[0] == 0x80, "dead link mark starts at last arrival - 489");
        check(inside && hex_bytes(inside->bytes).find("1111111111111111") == 24,
              "an early sync leaves the mark open");
        check(end && end->kind == "m" && hex_bytes(end->bytes).substr(24, 16) == "1111110000000000",
              "mark ends 506 crossings after the recovery sync");
        check(after && !(after->bytes[0] & 0x80), "no mark after the recovery window");
        const FrameLine* counter = find_frame(result, 0, 1008);
        check(counter && counter->bytes[1] == (708 & 255), "a sync with a bad check is not executed");
        check(result.stats.bad_commands == 1, "bad check counted");
    }

    // LOSS WHILE THE PREVIOUS MARK IS STILL ON
    {
        // Link 0 dies at 1004 and the sync of 47404 ends its discard at 47894 and its mark at
        // 47910. Packets of link 0 arrive every 20 crossings from 47900 until 4 crossings before
        // it dies again.
        auto run = [&](long loss) {
            std::string text = "orbit_len 2048\ncrossings " + std::to_string(loss + 700) +
                               "\nc 300 sync\nc 320 orbit_reset\nc 2348 sync\nc 47404 sync\n"
                               "i 0 1200\np 0 500 10 20 3\nd 0 600\n";
            long symbol = 1200 + 5 + 600;
            for (long arrival = 47900; arrival <= loss - 4; arrival += 20) {
                long end = (arrival - ARRIVAL_LATENCY) * 6 / 5 + 1;
                text += "i 0 " + std::to_string(end - 5 - symbol) + "\np 0 " +
                        std::to_string((arrival - 40 - 47404) % 2048) + " 1 2 3\n";
                symbol = end;
            }
            text += "i 0 " + std::to_string((loss * 6) / 5 - symbol) + "\nd 0 600\n";
            return simulate(parse_text(text));
        };
        auto marks = [](const Result& result, long first) {
            const FrameLine* line = find_frame(result, 0, first);
            if (!line)
                return std::string("missing");
            std::string bytes = hex_bytes(line->bytes);
            return (line->bytes[0] & 0x80) ? bytes.substr(bytes.size() - 20, 16) : std::string(16, '0');
        };

        // Loss in 48444, 534 crossings after the old end: the readout is at 47876, so the old
        // mark is not read out yet, and the new one starts at 48440 - 489 = 47951.
        Result early = run(48444);
        check(marks(early, 47872) == "1111111111111111", "old mark read after a later loss keeps it");
        check(marks(early, 47888) == "1111111111111111" && marks(early, 47936) == "1111111111111111",
              "crossings since the old end read after the loss are marked");
        check(marks(early, 47968) == "1111111111111111", "the new mark goes on from the last arrival - 489");
        check(early.failures.empty(), "no failure around the extended mark");

        // Loss in 48524: the readout is at 47956 and has passed the old end, so the new mark
        // starts at 48520 - 489 = 48031 and the crossings since the old end keep no mark.
        Result late = run(48524);
        check(marks(late, 47904) == "1111110000000000", "the old mark ends at 47910");
        check(marks(late, 47920) == "0000000000000000" && marks(late, 48000) == "0000000000000000",
              "a loss after the old mark is read out starts a new mark");
        check(marks(late, 48016) == "0000000000000001" && marks(late, 48032) == "1111111111111111",
              "the new mark starts at the last arrival - 489");
        check(late.failures.empty(), "no failure after the old mark is read out");
    }

    // MARK START OF A LOST LINK
    {
        // The packet of crossing 1100 ends in crossing 1500 and arrives in 1508, then the line
        // dies. Packets behind it can be of any crossing from 1500 - 480 = 1020 on, and the
        // design issues a packet up to 9 crossings after its last bit, so the mark starts at 1019.
        Case input = parse_text("crossings 3000\nc 300 sync\nc 320 orbit_reset\n"
                                "i 0 1796\np 0 800 10 20 3\nd 0 600\n");
        Result result = simulate(input);
        check(frame_marks(result, 0, 992) == "0000000000000000", "no mark before the last arrival - 489");
        check(frame_marks(result, 0, 1008) == "0000000000011111", "lost link marked from the last arrival - 489");
        check(result.failures.empty(), "no failure around a lost link");
    }

    // END OF THE DISCARD AFTER A SYNC
    {
        // Packets issued in 789 and 790, 489 and 490 crossings after the sync of 300. A packet
        // stamped before the sync can still be issued in 789, so it is discarded, and the one
        // of 790 is accepted into crossing 781, inside the mark that ends at 806.
        std::string text = "crossings 2000\nc 300 sync\nc 320 orbit_reset\n"
                           "i 1 933\np 1 480 1 1 1\ni 2 934\np 2 481 1 3 1\n";
        std::string log;
        Result result = simulate_logged(text, log);
        check(log_lines(log, {"link 1 ", "issue 789 ", "discarded"}).size() == 1,
              "packet issued at sync + 489 is discarded");
        check(log_lines(log, {"link 2 ", "issue 790 ", "accepted crossing 781"}).size() == 1,
              "packet issued at sync + 490 is accepted");
        check(frame_marks(result, 0, 768).substr(13, 1) == "7", "its crossing is marked");
    }

    // SYNC THAT MOVES THE COUNTER
    {
        Case input = parse_text("crossings 4000\nc 300 sync\nc 320 orbit_reset\nc 2008 sync\n");
        Result result = simulate(input);
        int flagged = 0;
        bool header = false;
        for (auto& line : result.frames) {
            if (line.lane != 0 || line.kind == "?" || !(line.bytes[0] & 0x40))
                continue;
            ++flagged;
            int bx = ((line.bytes[0] & 15) << 8) | line.bytes[1];
            header = bx == (line.first - 2008 + 3564) % 3564 && line.bytes[2] == 0xff && line.bytes[3] == 0xff;
        }
        check(flagged == 1, "D on the first frame started after a sync that moved the counter");
        check(header, "header numbered from the counter when the frame starts");
    }

    // ORBIT LENGTH TAKEN AT THE SYNC
    {
        // Both packets have crossing number 3000 and end in crossings 4 and 999. The length of
        // 2048 is only in force from the sync of 300, so only the second is a range error.
        Case input = parse_text("orbit_len 2048\ncrossings 2000\nc 300 sync\nc 320 orbit_reset\n"
                                "p 0 3000 10 20 3\ni 0 1190\np 0 3000 10 20 3\n");
        Result result = simulate(input);
        check(result.stats.links[0].range_errors == 1, "range check on the length in force");
        check(parse_fails("orbit_len 2048\ncrossings 2000\nc 300 sync\ni 0 355\np 0 3000 10 20 3\n",
                          "change of the orbit length"),
              "range check at a change of the length refused");
    }

    // CORE RESET
    {
        Case input = full_input(4000, 256);
        input.commands.push_back({2000, Command::CoreReset, false, 0});
        Result result = simulate(input);
        long restart = -1;
        bool restart_bad = false, clean_after = false;
        for (auto& line : result.frames) {
            if (line.lane != 1)
                continue;
            if (line.kind.find('d') != std::string::npos) {
                restart = line.first - 16;
                restart_bad = (line.bytes[0] & 0x80) && hex_bytes(line.bytes).find("88888888") != std::string::npos;
            }
            if (line.first == 2592 && line.kind == "=" && !(line.bytes[0] & 0xc0) && line.bytes.size() > 30)
                clean_after = true;
        }
        check(restart > 1000 && restart < 1500 && restart % 16 == 0, "output restarts at a frame boundary");
        check(restart_bad, "crossings after the restart point carry the bad mark");
        check(clean_after, "records and no marks from E + 16 on");
        check(result.failures.empty(), "no bound failure around a core reset");
    }

    // FIRST CROSSING AFTER A CORE RESET
    {
        // E = 2550, so the readout holds at 2566 until crossing 3142. Packets of crossings 2565,
        // 2566 and 2567 arrive in 2700, while it holds.
        std::string text = "crossings 4000\nc 300 sync\nc 320 orbit_reset\nc 2000 core_reset\n"
                           "i 3 3226\np 3 2265 1 1 1\ni 4 3226\np 4 2266 1 3 1\ni 5 3226\np 5 2267 1 5 1\n";
        std::string log;
        Result result = simulate_logged(text, log);
        check(log_lines(log, {"link 3 ", "issue 2700 ", "sorter_late"}).size() == 1,
              "packet of E + 15 is late after a core reset");
        check(log_lines(log, {"link 4 ", "accepted crossing 2566"}).size() == 1,
              "packet of E + 16 is accepted while the readout holds");
        check(log_lines(log, {"link 5 ", "accepted crossing 2567"}).size() == 1,
              "packet of E + 17 is accepted");
        check(frame_marks(result, 1, 2560) == "8888880000000000", "crossings up to E + 15 carry the bad mark");
        check(result.failures.empty(), "no failure after a core reset");
    }

    // STORE BOUND
    check(store_bound(1024 + 3) == 741, "store bound at the lag allowance");
    check(store_bound(1) == 3, "store bound of one crossing");

    // BOUND CHECKS ON CRAFTED INPUT
    {
        Result normal = simulate(full_input(4000, 256));
        check(normal.failures.empty(), "full input passes every bound");
        long records = 0, slots = 0;
        for (auto& lane : normal.stats.lanes) {
            records += lane.window_record_symbols;
            slots += lane.window_slots;
        }
        double fill = double(records) / double(slots);
        check(fill > 0.58 && fill < 0.62, "records fill 60% of the output at full input");

        Result stalled = simulate(full_input(8000, 1));
        check(has_failure(stalled, "readout lag"), "lag check fires when a comma follows every symbol");

        Options fast;
        fast.symbol_ticks = 3;
        Result crowded = simulate(full_input(3000, 256, fast.symbol_ticks, 1), fast);
        check(has_failure(crowded, "store occupancy"), "store check fires on links faster than 48 M symbols/s");
        Result jammed = simulate(full_input(8000, 1, fast.symbol_ticks, 1), fast);
        check(has_failure(jammed, "specification's bound"), "fixed store bound of 738 fires with the output jammed as well");
        check(has_failure(crowded, "receive FIFO"), "receive FIFO check fires when packets come faster than issues");

        // 540 packets of one crossing need links faster than the specification's
        Options faster;
        faster.symbol_ticks = 3;
        Case big;
        big.crossings = 2600;
        big.commands.push_back({300, Command::Sync, false, 0});
        big.commands.push_back({320, Command::OrbitReset, false, 0});
        for (int asic = 0; asic < 3; ++asic) {
            LinkItem idle;
            idle.kind = LinkItem::Idle;
            idle.count = 2000;
            big.links[asic].push_back(idle);
            for (int n = 0; n < 180; ++n) {
                LinkItem item;
                item.bx = 700;
                item.column = n % 128;
                item.row = (n / 128) * 2 + 3 * asic;
                item.hitmap = 1;
                big.links[asic].push_back(item);
            }
        }
        Result overflow = simulate(big, faster);
        check(has_failure(overflow, "framer buffer"), "framer buffer check fires on a 540-record frame");
        faster.framer_words = 1024;
        check(!has_failure(simulate(big, faster), "framer buffer"), "the same frame fits 1024 words");
    }

    // MALFORMED CASES
    check(parse_fails("crossings 100\nq 1\n", "unknown line"), "unknown line");
    check(parse_fails("crossings 100\np 12 0 0 0 0\n", "outside"), "link out of range");
    check(parse_fails("crossings 100\np 0 0 128 0 0\n", "outside"), "column out of range");
    check(parse_fails("p 0 0 0 0 0\n", "no 'crossings'"), "missing length");
    check(parse_fails("crossings 100\nc 10 sync\nc 15 sync\n", "closer than 12"), "commands too close");
    check(parse_fails("crossings 20000\nc 300 sync\nc 12000 sync\ni 0 1200\nd 0 600\n", "may or may not"),
          "sync while a returning link may be aligning");
    check(parse_fails("crossings 100\ncomma_interval 16\n", "64 and above"), "comma interval below 64");
    check(parse_fails("crossings 3000\nc 300 sync\nc 700 core_reset\n", "missing mark"),
          "core reset inside the power-up mark");
    check(parse_fails("crossings 3000\np 0 0 0 0 0 parity\n", "unknown packet error"), "unknown packet error");

    std::printf("ref: %d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
