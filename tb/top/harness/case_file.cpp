#include "case_file.h"

#include <fstream>
#include <map>
#include <sstream>

#include "line_code.h"

namespace kctb {

uint64_t packet_bits(int bx_field, int column, int row, int hit_map, bool crc_error) {
  uint64_t upper = (static_cast<uint64_t>(bx_field & 0xFFF) << 21) | (static_cast<uint64_t>(column & 0x7F) << 14) |
                   (static_cast<uint64_t>(row & 0x3F) << 8) | static_cast<uint64_t>(hit_map & 0xFF);
  uint8_t check = crc7(upper, 33);
  if (crc_error) check ^= 1;
  return (upper << 7) | check;
}

uint16_t command_bits(int code, int argument, bool bad) {
  uint32_t payload = static_cast<uint32_t>(((code & 0xF) << 4) | (argument & 0xF));
  uint8_t check = crc7(payload, 8);
  if (bad) check ^= 1;
  return static_cast<uint16_t>((1u << 15) | (payload << 7) | check);
}

bool CaseFile::load(const std::string& file_path, std::string& error) {
  path = file_path;
  std::ifstream input(file_path);
  if (!input) {
    error = "cannot open " + file_path;
    return false;
  }

  static const std::map<std::string, int> command_names = {
      {"sync", CMD_SYNC},
      {"orbit_reset", CMD_ORBIT_RESET},
      {"core_reset", CMD_CORE_RESET},
      {"link_rx_reset", CMD_LINK_RX_RESET},
      {"link_tx_reset", CMD_LINK_TX_RESET},
      {"counter_reset", CMD_COUNTER_RESET},
  };

  Encoder encoders[LINKS];
  std::string line;
  int number = 0;
  auto fail = [&](const std::string& why) {
    error = file_path + ":" + std::to_string(number) + ": " + why;
    return false;
  };

  while (std::getline(input, line)) {
    ++number;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::istringstream fields(line);
    std::string key;
    if (!(fields >> key)) continue;

    if (key == "orbit_len") {
      if (!(fields >> orbit_len) || orbit_len < 2048 || orbit_len > 4096) return fail("bad orbit_len");
    } else if (key == "comma_interval") {
      if (!(fields >> comma_interval) || comma_interval < 0) return fail("bad comma_interval");
    } else if (key == "sync_offset") {
      if (!(fields >> sync_offset)) return fail("bad sync_offset");
    } else if (key == "realign") {
      // The realignment window only shapes the expected marks.
      long low, high;
      if (!(fields >> low >> high)) return fail("bad realign line");
    } else if (key == "crossings") {
      if (!(fields >> crossings) || crossings <= 0) return fail("bad crossings");
    } else if (key == "p") {
      int link, bx, column, row, hit_map;
      if (!(fields >> link >> bx >> column >> row >> hit_map) || link < 0 || link >= LINKS)
        return fail("bad packet");
      std::string extra;
      bool crc_error = false;
      int code_error = -1;
      int bx_field = gray(static_cast<uint16_t>(bx));
      if (fields >> extra) {
        if (extra == "crc") crc_error = true;
        else if (extra.rfind("code=", 0) == 0) code_error = std::stoi(extra.substr(5));
        else if (extra.rfind("gray=", 0) == 0) bx_field = std::stoi(extra.substr(5));
        else return fail("bad packet error field " + extra);
      }
      uint64_t bits = packet_bits(bx_field, column, row, hit_map, crc_error);
      SentPacket sent_packet;
      for (int shift = bx_field; shift; shift >>= 1) sent_packet.bx ^= shift;
      sent_packet.record = (static_cast<uint32_t>(column & 0x7F) << 15) | (static_cast<uint32_t>(row & 0x3F) << 9) |
                           (static_cast<uint32_t>(hit_map & 0xFF) << 1);
      sent_packet.error = crc_error || code_error >= 0 || sent_packet.bx >= orbit_len;
      for (int index = 0; index < 5; ++index) {
        uint8_t byte = static_cast<uint8_t>(bits >> (32 - 8 * index));
        if (index == code_error) symbols[link].push_back(encoders[link].encode(K23_7, true));
        else symbols[link].push_back(encoders[link].encode(byte, false));
      }
      sent_packet.end_symbol = static_cast<long>(symbols[link].size());
      sent[link].push_back(sent_packet);
      ++packets[link];
    } else if (key == "i") {
      int link;
      long count;
      if (!(fields >> link >> count) || link < 0 || link >= LINKS || count < 0) return fail("bad idle");
      for (long i = 0; i < count; ++i) symbols[link].push_back(encoders[link].encode(K28_5, true));
    } else if (key == "d") {
      int link;
      long count;
      if (!(fields >> link >> count) || link < 0 || link >= LINKS || count < 0) return fail("bad dead line");
      if (!sent[link].empty() && sent[link].back().error &&
          sent[link].back().end_symbol == static_cast<long>(symbols[link].size()))
        sent[link].back().cut = true;
      symbols[link].insert(symbols[link].end(), count, DEAD_SYMBOL);
    } else if (key == "c") {
      Command command;
      std::string name, flag;
      if (!(fields >> command.crossing >> name)) return fail("bad command");
      auto found = command_names.find(name);
      if (found == command_names.end()) return fail("unknown command " + name);
      command.code = found->second;
      if (fields >> flag) {
        if (flag != "bad") return fail("bad command flag " + flag);
        command.bad = true;
      }
      commands.push_back(command);
    } else if (key == "x") {
      ClockLoss loss;
      if (!(fields >> loss.crossing >> loss.length) || loss.length <= 0) return fail("bad clock loss");
      losses.push_back(loss);
    } else {
      return fail("unknown line " + key);
    }
  }

  if (crossings <= 0) {
    error = file_path + ": no crossings line";
    return false;
  }
  return true;
}

}  // namespace kctb
