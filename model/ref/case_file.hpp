#pragma once
#include <array>
#include <istream>
#include <stdexcept>
#include <string>
#include <vector>

namespace kc {

constexpr int LINKS = 12;
constexpr int LANES = 4;
constexpr int LINKS_PER_LANE = 3;

enum class PacketError { None, Crc, Code, Gray };

struct LinkItem {
    enum Kind { Packet, Idle, Dead } kind = Packet;
    int bx = 0, column = 0, row = 0, hitmap = 0;
    PacketError error = PacketError::None;
    int error_arg = 0;
    long count = 0;   // idle or dead symbols
    int line = 0;
};

enum class Command { Sync, OrbitReset, CoreReset, LinkRxReset, LinkTxReset, CounterReset };

struct CommandEvent {
    long crossing = 0;
    Command command = Command::Sync;
    bool bad = false;
    int line = 0;
};

struct ClockLoss {
    long crossing = 0, length = 0;
    int line = 0;
};

constexpr int ORBIT_DEFAULT = 3564;  // ORBIT_LEN after power-up

struct Case {
    std::string name;
    int orbit_len = ORBIT_DEFAULT;      // written before the first sync
    int comma_interval = 256;
    int sync_offset = 0;
    long crossings = -1;
    long realign_min = 7500, realign_max = 44000;
    std::array<std::vector<LinkItem>, LINKS> links;
    std::vector<CommandEvent> commands;
    std::vector<ClockLoss> clock_losses;
};

struct CaseError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

Case parse_case(std::istream& in, const std::string& name);
const char* command_name(Command command);

}
